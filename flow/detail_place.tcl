source flow/common.tcl
source flow/$::env(LEVEL).tcl

read_design_db $build/global_place.odb
read_constraints constraints/${top}_func.sdc
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# port buffers
# every switching input and output meets a buffer of its own at the port; buffer_ports leaves the clock ports and the
# inputs held by case analysis in func (test_mode, scan_en, scan_clk, scan_in), and scan_in gets its buffer when the
# chains are stitched
# at the top, each west port's buffer stands in the strip between its pin and the partition pin that it drives, the lane
# clocks' a clock buffer placed by hand; a buffer beyond the partition column would take its net across the partition
# on the layers that the partition owns
if {[info exists strip_buffer]} {
  set block [ord::get_db_block]
  set west_terms {}
  foreach bterm [$block getBTerms] {
    foreach pattern $west_ports {
      if {[regexp $pattern [$bterm getName]]} {
        lappend west_terms $bterm
        break
      }
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }
  set strip_x [expr {double([tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] xMin}]]) / [$block getDbUnitsPerMicron]}]
  foreach bterm $west_terms {
    set name [$bterm getName]
    if {$name ni $clock_ports} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $strip_clock_buffer -location [list $strip_x $y] \
      -buffer_name ${name}_buffer
  }
  buffer_ports -inputs -outputs -buffer_cell $strip_buffer
} else {
  buffer_ports -inputs -outputs
}

# clock ports held by case analysis in func
# buffer_ports passes over them, so a level that lists them in case_clock_ports gets a buffer on each here; the buffer
# adds its delay to every tree that the port drives through the scan clock muxes
if {[info exists case_clock_ports]} {
  dict for {port cell} $case_clock_ports {
    insert_buffer -net $port -buffer_cell $cell -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# each west port meets exactly one cell, and that cell stands west of the partitions
if {[info exists strip_buffer]} {
  set column_west [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
    }
  }
  set stray {}
  foreach bterm $west_terms {
    set iterms [[$bterm getNet] getITerms]
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || [[$inst getMaster] isBlock] || [[$inst getBBox] xMax] > $column_west} {
      lappend stray [$bterm getName]
    }
  }
  puts "west ports [llength $west_terms], without a buffer of their own in the strip [llength $stray]"
  if {[llength $stray]} {
    error "[llength $stray] west ports have no buffer of their own in the strip, among them [lrange $stray 0 4]"
  }
}
estimate_parasitics -placement
write_db $build/detail_place.odb
write_def $build/detail_place.def

# reports
set report $build/detail_place_report.txt
set channel [open $report w]
foreach clock [all_clocks] {
  set group [get_name $clock]
  set ends [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  if {[llength $ends]} {
    puts $channel [format "worst setup slack %-8s %8.1f ps" $group [get_property [lindex $ends 0] slack]]
  }
}
puts $channel [format "tns %.1f ps" [sta::total_negative_slack -max]]

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
puts $channel [format "cells %d, slvt %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $channel [format "utilization %.3f of the outline" [expr {$area / ([$die dx] * double([$die dy]))}]]
close $channel

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/detail_place_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $build/detail_place_paths.txt
set channel [open $report]
puts [read $channel]
close $channel
