set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc place_macro_at {inst x y} {
  global dbu
  $inst setOrient R0
  $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# partitions and memories
set partitions {}
set memories {}
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition} {
    regexp {u_lane(\d+)$} [$inst getName] -> lane
    dict set partitions $lane $inst
  } elseif {[$master isBlock]} {
    regexp {g_slice\\?\[(\d+)} [$inst getName] -> lane
    dict lappend memories $lane $inst
    set memory_area [expr {$memory_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set lanes [lsort -integer [dict keys $partitions]]
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# west strip
# each band's west ports get one buffer apiece in rows beside their partition, so a row holds as many as the band needs
set west_counts {}
foreach bterm [$block getBTerms] {
  set west 0
  foreach pattern $west_ports {
    if {[regexp $pattern [$bterm getName]]} {
      set west 1
    }
  }
  if {!$west} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $partition} {
      regexp {u_lane(\d+)$} [$inst getName] -> lane
      dict incr west_counts $lane
    }
  }
}
set site_width 0.054
set row_height 0.27
lassign {0.54 0.27} margin_x margin_y
set band_ports [tcl::mathfunc::max {*}[dict values $west_counts]]
set band_rows [expr {int(round($partition_height / $row_height * 1e6) / 1e6)}]
set per_row [expr {($band_ports + $band_rows - 1) / $band_rows}]
set buffer_width [microns [[$db findMaster $strip_buffer] getWidth]]
set clock_width [microns [[$db findMaster $strip_clock_buffer] getWidth]]
set endcap_width [microns [[$db findMaster TAPCELL_ASAP7_75t_L] getWidth]]
set strip_row [expr {max($per_row * $buffer_width, $clock_width) + 2 * $endcap_width}]
set strip_width [expr {$margin_x + $strip_row + $strip_gap}]

# outline
# the top region holds the routed cell area and the macros at the target utilization, and the strip and the partition
# column come on top of it; with the height at twice the width, 2 w^2 = region + column + 2 w x strip
# the width steps by five sites, so that the height is a whole number of rows, and the count of steps is rounded before
# its ceiling, since the quotient of an exact multiple can land just above it
proc steps {length step} {
  return [expr {int(ceil(round($length / $step * 1e6) / 1e6))}]
}
set top_region [expr {($routed_cell_area + $memory_area) / $utilization}]
set column_area [expr {[llength $lanes] * $partition_width * $partition_height}]
set exact_width [expr {($strip_width + sqrt($strip_width ** 2 + 2 * ($top_region + $column_area))) / 2}]
set width_step [expr {5 * $site_width}]
set width [expr {[steps $exact_width $width_step] * $width_step}]
set height [expr {2 * $width}]

# column of partitions
# a partition origin on a 0.192 um grid keeps its M4 and M6 pins on the top's tracks
set band_pitch [snap [expr {($height - $partition_height) / ([llength $lanes] - 1)}] 0.192]
set channel [expr {$band_pitch - $partition_height}]
if {$channel > $partition_channel_max} {
  error [format "channel %.2f um between partitions is over %.1f um" $channel $partition_channel_max]
}

# east region
set memory_width [microns [[[lindex [dict get $memories 0] 0] getMaster] getWidth]]
set east_width [expr {$width - $strip_width - $partition_width}]
set spare [expr {$east_width - $spine_width - 2 * $memory_width - $macro_channel}]
if {$spare < 0} {
  error [format "east region %.2f um is %.2f um short of the spine, two memory columns and the channel" $east_width [expr {-$spare}]]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um (%.1f um2), partition %.3f x %.3f um, band pitch %.3f um, channel %.3f um" \
  $width $height [expr {$width * $height}] $partition_width $partition_height $band_pitch $channel]
puts [format "strip %.3f um for %d west ports a band, %d buffers a row" $strip_width $band_ports $per_row]
puts [format "routed top cells %.1f um2, memories %.1f um2, top region %.1f um2" $routed_cell_area $memory_area \
  [expr {$width * $height - $column_area}]]

foreach lane $lanes {
  place_macro_at [dict get $partitions $lane] $strip_width [expr {$lane * $band_pitch}]
}

# memory columns
# the spine takes two thirds of the spare width and the channel between the columns the rest
set spine_width [expr {$spine_width + [snap [expr {$spare * 2 / 3}] 0.432]}]
set west_column [expr {$strip_width + $partition_width + $spine_width}]
set east_column [expr {[snap [expr {$width - $margin_x - $memory_width}] 0.432]}]
set macro_channel [expr {$east_column - $west_column - $memory_width}]
puts [format "spine %.3f um, memory channel %.3f um" $spine_width $macro_channel]

# lane N's two memories sit in band N, the covariance bank in the west column on even bands
set columns [dict create $west_column {} $east_column {}]
foreach lane $lanes {
  foreach inst [dict get $memories $lane] {
    set bank [string match *256x64 [[$inst getMaster] getName]]
    set x [expr {($lane % 2 == 0) == $bank ? $west_column : $east_column}]
    dict lappend columns $x $inst
  }
}

# stacked in band order, each centred on its band and pushed apart to leave a pocket of at least 2 halos
set gap [expr {4 * $macro_halo}]
set low [expr {ceil($margin_y / 2.16) * 2.16}]
set high [expr {$height - $margin_y}]
dict for {x insts} $columns {
  set tops {}
  set places {}
  set previous $low
  foreach inst $insts {
    regexp {g_slice\\?\[(\d+)} [$inst getName] -> lane
    set size [microns [[$inst getMaster] getHeight]]
    set centre [expr {$lane * $band_pitch + $partition_height / 2}]
    set y [expr {ceil(max($centre - $size / 2, $previous) / 2.16 - 1e-6) * 2.16}]
    lappend places $y
    set previous [expr {$y + $size + $gap}]
  }
  set ceiling $high
  for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $insts $index]
    set size [microns [[$inst getMaster] getHeight]]
    set y [expr {min([lindex $places $index], [snap [expr {$ceiling - $size}] 2.16])}]
    if {$y < $low} {
      error "memory column at x $x does not fit in the die height"
    }
    place_macro_at $inst $x $y
    set ceiling [expr {$y - $gap}]
  }
}

# blockages
# the channels between partitions carry routing only
foreach lane [lrange $lanes 0 end-1] {
  set bottom [expr {$lane * $band_pitch + $partition_height}]
  create_blockage -region [list $strip_width $bottom [expr {$strip_width + $partition_width + $macro_halo}] [expr {$bottom + $channel}]]
}

# over a partition the top owns M7 only
# the edges stay open by half a micron so that the partition's pins keep their access
set tech [$db getTech]
foreach lane $lanes {
  set box [[dict get $partitions $lane] getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $dbu / 2}] [$box yMin] [expr {[$box xMax] - $dbu / 2}] [$box yMax]
  }
}

# room for hold buffers at the memory pins, which need 50 ps of hold at every corner
# a soft blockage keeps global placement away, and repair and legalization may still use it
dict for {x insts} $columns {
  foreach inst $insts {
    set box [$inst getBBox]
    set left [expr {[microns [$box xMin]] - $macro_halo - $macro_pin_halo}]
    create_blockage -soft -region [list $left [microns [$box yMin]] [expr {[microns [$box xMin]] - $macro_halo}] [microns [$box yMax]]]
  }
}

# west pins
# each top pin sits level with the partition pin that its strip buffer drives
set pin_length 0.3
set placed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $partition} continue
    set origin [$inst getLocation]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] != 0} continue
        set layer [[$box getTechLayer] getName]
        set y [microns [expr {[lindex $origin 1] + ([$box yMin] + [$box yMax]) / 2}]]
        set thickness [microns [$box getDY]]
        place_pin -pin_name [$bterm getName] -layer $layer -location [list [expr {$pin_length / 2}] $y] \
          -pin_size [list $pin_length $thickness] -force_to_die_boundary
        dict set placed [$bterm getName] west
      }
    }
  }
}

# east pins
# M6 slots that fall on a supply strap of the top region move to M4
proc strap_clear {y} {
  global strap_pitch m6_strap margin_y
  lassign $m6_strap strap_width strap_spacing strap_offset
  set position [expr {fmod($y - $margin_y - $strap_offset, $strap_pitch)}]
  if {$position < 0} {
    set position [expr {$position + $strap_pitch}]
  }
  return [expr {$position > 2 * $strap_width + $strap_spacing + 0.1 && $position < $strap_pitch - 0.1}]
}

proc place_east {names bottom top layers} {
  global width pin_length
  set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
  set step [expr {($top - $bottom) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [expr {$bottom + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$layer eq "M6" && ![strap_clear $y]} {
      set layer M4
    }
    lassign [dict get $tracks $layer] offset pitch thickness
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$width - $pin_length / 2}] $y] \
      -pin_size [list $pin_length $thickness] -force_to_die_boundary
    incr index
  }
}

# clocks, streams, resets, test controls and the top's own chains at mid-height on M6
set middle {}
set bands [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[dict exists $placed $name]} continue
  if {[regexp {^acq_out_data\[(\d+)\]$} $name -> bit]} {
    dict lappend bands [expr {$bit / 64}] $name
  } elseif {[regexp {^acq_out_ctrl\[(\d+)\]$} $name -> bit]} {
    dict lappend bands [expr {$bit / 2}] $name
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < [llength $lanes] * 8} {
    dict lappend bands [expr {$bit / 8}] $name
  } else {
    lappend middle $name
  }
}
set middle_span [expr {[llength $middle] * 2 * 0.064 * 1.5}]
set middle_bottom [expr {($height - $middle_span) / 2}]
set middle_top [expr {$middle_bottom + $middle_span}]
place_east [lsort -dictionary $middle] $middle_bottom $middle_top M6

# pass-through outputs and partition chains in their own band, clear of the middle group
foreach lane $lanes {
  set bottom [expr {$lane == 0 ? 1.0 : $lane * $band_pitch - $channel / 2}]
  set top [expr {$lane == [lindex $lanes end] ? $height - 1.0 : ($lane + 1) * $band_pitch - $channel / 2}]
  if {$bottom < $middle_top && $top > $middle_bottom} {
    if {$bottom < $middle_bottom} {
      set top [expr {$middle_bottom - 0.5}]
    } else {
      set bottom [expr {$middle_top + 0.5}]
    }
  }
  place_east [lsort -dictionary [dict get $bands $lane]] $bottom $top $pin_layers
}

# rows and taps
# each row keeps its part east of the partition column, so the channels have none and no endcap lands under their
# blockage; those parts are cut at the macro halos, and the pin side keeps only the soft blockage above
# the strip has rows only beside the partitions and joins after the cut, which would drop it within a halo of them;
# its supply rises to M7, and the M6 straps that tie that M7 to the grid cross it at the channels, clear of its rails
set strip_end [expr {round(($margin_x + $strip_row) * $dbu)}]
set beside {}
foreach lane $lanes {
  set box [[dict get $partitions $lane] getBBox]
  lappend beside [$box yMin] [$box yMax]
}
set east_start [expr {round(ceil(($strip_width + $partition_width + $macro_halo) / $site_width - 1e-6) * $site_width * $dbu)}]
set strip_rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  set step [$site getWidth]
  lassign [$row getOrigin] x y
  set sites [expr {[$row getSiteCount] - ($east_start - $x) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $east_start $y $orient HORIZONTAL $sites $step
  foreach {bottom top} $beside {
    if {$y >= $bottom && $y + [$site getHeight] <= $top} {
      lappend strip_rows [list ${name}_strip $site $x $y $orient [expr {($strip_end - $x) / $step}] $step]
    }
  }
}
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row $strip_rows {
  lassign $row name site x y orient sites step
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $step
}
place_endcaps -left_edge TAPCELL_ASAP7_75t_L -right_edge TAPCELL_ASAP7_75t_L
place_tapcells -master TAPCELL_ASAP7_75t_L -distance 25

write_db $build/floorplan.odb
