set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# partition column and strip
set column_west [$die xMax]
set column_east [$die xMin]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [$inst getBBox]
    set column_west [expr {min($column_west, [$box xMin])}]
    set column_east [expr {max($column_east, [$box xMax])}]
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set strip_end [$die xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $column_west} {
    set strip_end [expr {max($strip_end, [$box xMax])}]
  }
}

# the grid is built with routing obstructions that are taken out again afterwards
proc keep_out {layers x0 x1 {y0 {}} {y1 {}}} {
  global block tech die
  if {$y0 eq ""} {
    set y0 [$die yMin]
    set y1 [$die yMax]
  }
  set made {}
  foreach layer $layers {
    lappend made [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  return $made
}

set_voltage_domain -power VDD -ground VSS

# strip supply
# the strip has no M5 or M6, so a narrow M7 pair is drawn over the middle of its rows for its rails to rise to; the
# M6 straps that cross the channels join it to the rest of the grid
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [lmap value $strip_m7_strap {expr {round($value * $dbu)}}] strap_width strap_spacing
# the pair reaches halfway into the margins, so that the vias of the outermost rails stay enclosed
set x [expr {([$core xMin] + $strip_end - 2 * $strap_width - $strap_spacing) / 2}]
foreach name {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
  odb::dbSBox_create $wire [$tech findLayer M7] $x [expr {([$die yMin] + [$core yMin]) / 2}] [expr {$x + $strap_width}] \
    [expr {([$die yMax] + [$core yMax]) / 2}] STRIPE
  set x [expr {$x + $strap_width + $strap_spacing}]
}

# top region
# rails on M1 and M2, M5 and M6 straps, and M7 over the whole die carries the supply pins
# the partitions obstruct M1 to M6, so only the M7 straps cross them
set rail_width 0.018
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap strap_width strap_spacing strap_offset
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
lassign $m6_strap strap_width strap_spacing strap_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
lassign $m7_strap strap_width strap_spacing strap_offset
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $m7_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart against the deck's 45, so the cuts get an explicit pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories
# M5 straps over each macro land on its M4 supply stripes
set memory_cells {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {$master in $macros} {
    lappend memory_cells $master
  }
}
# the grid takes no halo: with the macro halo here, the core's M5 straps in the channels between the macros stopped
# about 0.6 um short of the rows cut at that halo, so the outermost VDD rail of each channel had no via east of the last
# whole strap pair and was fed along 20 um of M1 and M2 (2.28% static drop at the output buffers of the east edge
# in that row, against 2%)
define_pdn_grid -name memories -macro -cells $memory_cells -halo {0 0 0 0}
lassign $m5_strap strap_width strap_spacing strap_offset
add_pdn_stripe -grid memories -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $memory_strap_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# partitions
# the partition's own M6 straps are its supply pins, and the top's M7 straps drop onto them
define_pdn_grid -name partitions -macro -cells $partition -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# no M5 strap in the strip or beside the partitions' east pins, and no M6 strap along either pin edge of a partition,
# where it would short the pins; M6 still crosses the channels and joins the strip's M7 pair to the rest of the grid
# no rail west of the spine either, since the strip gets its own below
# the partitions' own obstructions keep the straps off their inside, which holds the supply pins that M7 drops onto
set edge [expr {round(0.5 * $dbu)}]
set gap_east [expr {$column_east + round($east_strap_gap * $dbu)}]
set keep [concat \
  [keep_out M5 [$die xMin] [expr {$column_west + $edge}]] \
  [keep_out M5 [expr {$column_east - $edge}] $gap_east] \
  [keep_out {M1 M2} [$die xMin] $column_east]]
foreach band $bands {
  lassign $band bottom top
  lappend keep {*}[keep_out M6 [$die xMin] [expr {$column_west + $edge}] $bottom $top]
  lappend keep {*}[keep_out M6 [expr {$column_east - $edge}] $gap_east $bottom $top]
}
pdngen
foreach obstruction $keep {
  odb::dbObstruction_destroy $obstruction
}

# strip
# rails of its own, which rise straight to the M7 pair; obstructions east of the strip keep the new rails and vias to it
pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name strip
add_pdn_stripe -grid strip -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid strip -layer M2 -width $rail_width -followpins
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M7} -cut_pitch {0.34 0.08}
set keep [keep_out {M1 M2 M4} $column_west [$die xMax]]
pdngen -dont_add_pins
foreach obstruction $keep {
  odb::dbObstruction_destroy $obstruction
}

# the first pass gave its own M7 straps their pins, and the chip grid above lands on the strip's pair too
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7" || [$wire xMax] > $strip_end} continue
      set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
      odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

# rail feed
# every M2 rail must rise to the straps within two strap pitches of each of its points; a rail fed from further is
# fed along its own M1 and M2 only (the channel rows beside the macros, 19.8 um, before the memories grid lost its
# halo). The strip's rails and the partitions' own grid are included
set limit [expr {round(2 * $strap_pitch * $dbu)}]
set fed_badly 0
foreach name {VDD VSS} {
  set rails {}
  set vias [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict lappend vias [expr {([$wire yMin] + [$wire yMax]) / 2}] [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
      } elseif {[[$wire getTechLayer] getName] eq "M2"} {
        lappend rails [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax]]
      }
    }
  }
  if {![llength $rails]} {
    error "rail feed: $name has no M2 rail"
  }
  set worst 0
  set where ""
  set over 0
  foreach rail $rails {
    lassign $rail y x0 x1
    set xs {}
    if {[dict exists $vias $y]} {
      foreach x [dict get $vias $y] {
        if {$x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
    }
    set xs [lsort -integer $xs]
    if {![llength $xs]} {
      set gap [expr {$x1 - $x0}]
    } else {
      set gap [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]
      foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        set gap [expr {max($gap, ($b - $a) / 2)}]
      }
    }
    if {$gap > $limit} {
      incr over
    }
    if {$gap > $worst} {
      set worst $gap
      set where [format "y %.3f um, x %.3f to %.3f um" [expr {$y / double($dbu)}] [expr {$x0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}]]
    }
  }
  puts [format "rail feed: %s, %d M2 rails, %d fed from further than %.1f um, worst %.3f um at %s" $name \
    [llength $rails] $over [expr {$limit / double($dbu)}] [expr {$worst / double($dbu)}] $where]
  incr fed_badly $over
}
if {$fed_badly} {
  error "rail feed: $fed_badly rails are fed from further than [expr {$limit / double($dbu)}] um"
}

write_db $build/pdn.odb
