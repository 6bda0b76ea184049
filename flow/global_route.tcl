source flow/common.tcl
source flow/$::env(LEVEL).tcl

set corners {ss SS ff FF}
read_design_db $build/shift_hold.odb
set ::clock_tree_built 1
read_constraints $build/cts_flow.sdc
set_propagated_clock [all_clocks]

# route
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer $layer_adjustment
# the router's timing-driven mode asks the timer for slack in every maze pass, which kept the partition's first
# route busy for over 20 minutes, so it routes by congestion alone and repair follows on the routed parasitics
global_route -congestion_iterations 50 -critical_nets_percentage 0 -verbose \
  -congestion_report_file $build/global_route_congestion.rpt

# repair on routed parasitics
# the repaired placement is routed again in full, because the incremental router stalled in maze routing for
# over 40 minutes on the partition's dirty nets
estimate_parasitics -global_routing
# a level may keep a share of the slew limit free for the wires that routing draws longer than estimated
if {[info exists repair_slew_margin]} {
  repair_design -slew_margin $repair_slew_margin
} else {
  repair_design
}
repair_timing -setup -repair_tns 100
repair_hold $hold_margin $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -critical_nets_percentage 0 -verbose \
  -congestion_report_file $build/global_route_congestion_repair.rpt

# antennas
# the technology lef carries no antenna rules, so this is expected to find nothing
repair_antennas -iterations 5
check_antennas

estimate_parasitics -global_routing
write_db $build/global_route.odb

# reports
set report $build/global_route_report.txt
set channel [open $report w]
foreach corner [dict keys $corners] {
  foreach {kind delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -scenes $corner]
    if {[llength $ends]} {
      puts $channel [format "worst %-5s %-3s %8.1f ps" $kind $corner [get_property [lindex $ends 0] slack]]
    }
  }
}
puts $channel [format "tns %.1f ps" [sta::total_negative_slack -max]]
close $channel
report_checks -path_delay max -group_path_count 3 -digits 1 -scenes ss > $build/global_route_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 -scenes ff >> $build/global_route_paths.txt
set channel [open $report]
puts [read $channel]
close $channel
