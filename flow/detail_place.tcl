source flow/common.tcl
source flow/$::env(LEVEL).tcl

read_design_db $build/global_place.odb
read_constraints constraints/${top}_func.sdc
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# port buffers
# every switching input and output meets a buffer of its own at the port; clock ports and the inputs held by case
# analysis in func (test_mode, scan_en, scan_clk, scan_in) are left to buffer_ports' own rules, and scan_in gets
# its buffer when the chains are stitched
# at the top, a port that only meets the pins of the partition it abuts is left alone for the rest of the flow, since
# a buffer there lands beyond the partition column and its net would cross the partition on the layers the partition
# owns; the dont_touch is kept in the database, so that no later hold or setup repair buffers these nets either
set block [ord::get_db_block]
set partition_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set abutting 1
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || $pin_x < [$box xMin] || $pin_x > [$box xMax]} {
      set abutting 0
      break
    }
  }
  if {$abutting} {
    lappend partition_nets [get_nets [$net getName]]
  }
}
puts "ports that meet only the partition they abut: [llength $partition_nets]"
if {[llength $partition_nets]} {
  set_dont_touch $partition_nets
}
buffer_ports -inputs -outputs

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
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
