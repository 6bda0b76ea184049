# usage: ODB_FILE=x.odb KIND=partition|top [TARGET_PCT=58|52] [PARTITION_MASTER=saloum_lane] [CHANNEL_LIMIT_UM=12] openroad -exit scripts/check_utilization.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    puts "ERROR $name is not set"
    exit 2
  }
  return $default
}

read_db [setting ODB_FILE required]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kind [setting KIND required]
if {$kind eq "partition"} {
  set target [setting TARGET_PCT 58]
} elseif {$kind eq "top"} {
  set target [setting TARGET_PCT 52]
} else {
  puts "ERROR KIND must be partition or top, not $kind"
  exit 2
}
set partition_master [setting PARTITION_MASTER saloum_lane]

proc square_microns {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

# cells, macros and partitions
# fill and decap are left out because they only take what the placement left, taps and end caps count
set cell_area 0.0
set macro_area 0.0
set outlines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
  if {[$master getName] eq $partition_master} {
    lappend outlines [$inst getBBox]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [square_microns [$inst getBBox]]}]
  } else {
    set cell_area [expr {$cell_area + [square_microns [$inst getBBox]]}]
  }
}
if {$cell_area == 0} {
  puts "ERROR no standard cell in $::env(ODB_FILE)"
  exit 2
}

# utilization
# a target is met up to one point above it, since the outline is sized once at the first synthesis
set die_area [square_microns [$block getDieArea]]
set failures 0
if {$kind eq "partition"} {
  if {[llength $outlines] || $macro_area > 0} {
    puts "ERROR a partition holds no partition or macro"
    exit 2
  }
  set utilization [expr {100.0 * $cell_area / $die_area}]
  puts [format "cells %.1f um2 in an outline of %.1f um2" $cell_area $die_area]
} else {
  if {[llength $outlines] < 2} {
    puts "ERROR fewer than two $partition_master instances at the top"
    exit 2
  }
  set partition_area 0.0
  foreach box $outlines {
    set partition_area [expr {$partition_area + [square_microns $box]}]
  }
  set region [expr {$die_area - $partition_area}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $region}]
  puts [format "cells %.1f um2 and macros %.1f um2 in %.1f um2 outside %d partitions" \
    $cell_area $macro_area $region [llength $outlines]]

  # channels between neighbours in the column, which must overlap in x
  set limit [setting CHANNEL_LIMIT_UM 12]
  set column [lsort -integer -index 1 [lmap box $outlines {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
  set widest 0.0
  foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
    lassign $lower lower_x0 lower_y0 lower_x1 lower_y1
    lassign $upper upper_x0 upper_y0 upper_x1 upper_y1
    if {$upper_x0 >= $lower_x1 || $lower_x0 >= $upper_x1} {
      puts "ERROR partitions at y [expr {$lower_y0 / $dbu}] and [expr {$upper_y0 / $dbu}] um do not stand in one column"
      exit 2
    }
    set width [expr {double($upper_y0 - $lower_y1) / $dbu}]
    puts [format "channel at y %.3f um: %.3f um" [expr {double($lower_y1) / $dbu}] $width]
    set widest [expr {max($widest, $width)}]
  }
  puts [format "FIGURE channel_width_max_um %.3f" $widest]
  if {$widest > $limit} {
    puts [format "miss: channel %.3f um wide, over %s um" $widest $limit]
    incr failures
  }
}

puts [format "FIGURE %s_utilization_pct %.2f" $kind $utilization]
if {$utilization > $target + 1.0} {
  puts [format "miss: utilization %.2f%% over the target of %s%% by more than one point" $utilization $target]
  incr failures
}

if {$failures} {
  puts "FAIL utilization, $failures misses"
  exit 1
}
puts "PASS utilization"
