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
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $partition} {
    regexp {u_lane(\d+)$} [$inst getName] -> lane
    dict set partitions $lane $inst
  } elseif {[$master isBlock]} {
    regexp {g_slice\\?\[(\d+)} [$inst getName] -> lane
    dict lappend memories $lane $inst
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set lanes [lsort -integer [dict keys $partitions]]
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# outline
# the top region is the die less the partition outlines, so the channels count as top area
set top_region [expr {($cell_area + $memory_area) / $utilization}]
set die_area [expr {$top_region + [llength $lanes] * $partition_width * $partition_height}]
set height [expr {ceil(sqrt(2.0 * $die_area) / 2.16) * 2.16}]
set width [expr {ceil($height / 2.0 / 0.432) * 0.432}]

# column of partitions
# a partition origin on a 0.192 um grid keeps its M4 and M6 pins on the top's tracks
set band_pitch [snap [expr {($height - $partition_height) / ([llength $lanes] - 1)}] 0.192]
set channel [expr {$band_pitch - $partition_height}]
if {$channel > $partition_channel_max} {
  error [format "channel %.2f um between partitions is over %.1f um" $channel $partition_channel_max]
}

# east region
set memory_width [microns [[[lindex [dict get $memories 0] 0] getMaster] getWidth]]
set east_width [expr {$width - $partition_width}]
set spare [expr {$east_width - $spine_width - 2 * $memory_width - $macro_channel}]
if {$spare < 0} {
  error [format "east region %.2f um is %.2f um short of the spine, two memory columns and the channel" $east_width [expr {-$spare}]]
}
lassign {0.54 0.27} margin_x margin_y
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um" \
  $width $height $partition_width $partition_height $channel]
puts [format "top cells %.1f um2, memories %.1f um2, top region %.1f um2" $cell_area $memory_area \
  [expr {$width * $height - [llength $lanes] * $partition_width * $partition_height}]]

foreach lane $lanes {
  place_macro_at [dict get $partitions $lane] 0 [expr {$lane * $band_pitch}]
}

# memory columns
# the spine takes two thirds of the spare width and the channel between the columns the rest
set spine_width [expr {$spine_width + [snap [expr {$spare * 2 / 3}] 0.432]}]
set west_column [expr {$partition_width + $spine_width}]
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
  create_blockage -region [list 0 $bottom [expr {$partition_width + $macro_halo}] [expr {$bottom + $channel}]]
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
# samples and acq_in go straight into their partition, so each top pin sits on the partition's own west pin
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
# rows start east of the partition column, so the channels have none and no endcap lands under their blockage
set row_start [expr {ceil(($partition_width + $macro_halo) / 0.054) * 0.054}]
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set start [expr {round($row_start * $dbu)}]
  set sites [expr {[$row getSiteCount] - ($start - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites [$site getWidth]
}

# rows are cut with the halo, and the pin side keeps only the soft blockage above
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/floorplan.odb
