source flow/common.tcl
source flow/$::env(LEVEL).tcl

# hold repair in shift mode
# the clock tree stage repairs with the functional constraints, where scan_en is free but each domain has its own clock;
# in shift every domain runs on scan_clk through the scan clock muxes, so the first SI of each chain (from its port)
# and the paths between domains that are crossings in func (into the synchronizers' first stages) are timed at one
# clock, and only this mode sees their hold
set corners {ss SS ff FF}
read_design_db $build/cts.odb
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set ::clock_tree_built 1
read_constraints constraints/${top}_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc worst {delay corner} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -scenes $corner]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

set report $build/shift_hold_report.txt
set channel [open $report w]
foreach corner [dict keys $corners] {
  puts $channel [format "before repair: shift hold %-3s %s ps, setup %s ps" $corner [worst min $corner] [worst max $corner]]
}
# slew and capacitance in shift
# func holds scan_in and the scan enables by case analysis, and repair_design passes over the nets that a mode holds,
# so no stage repaired the top's chain heads from the scan_in port buffers: the routed top read 460 ps at SS on the
# head from scan_in[64], against 320. A level that keeps a slew margin (repair_slew_margin) repairs in shift too; the
# partition sets none, and the call alone, with nothing repaired, changed its database
if {[info exists repair_slew_margin]} {
  repair_design -slew_margin $repair_slew_margin
}
repair_hold $hold_margin $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
foreach corner [dict keys $corners] {
  puts $channel [format "after repair:  shift hold %-3s %s ps, setup %s ps" $corner [worst min $corner] [worst max $corner]]
}
close $channel
report_checks -path_delay min -group_path_count 5 -digits 1 -scenes ff > $build/shift_hold_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -scenes ss >> $build/shift_hold_paths.txt
write_db $build/shift_hold.odb
set channel [open $report]
puts [read $channel]
close $channel
