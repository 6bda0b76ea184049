source flow/common.tcl
source flow/$::env(LEVEL).tcl

read_design_db $build/global_route.odb

# fill
# decap and filler go in ahead of the router, because the decap cells' M1 obstructions would break spacing to wires already drawn
filler_placement $fill_cells
check_placement -verbose

# route
set_thread_count $route_threads
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set route_options {}
if {[info exists route_end_iteration]} {
  lappend route_options -droute_end_iter $route_end_iteration
}
detailed_route -output_drc $build/detail_route_drc.rpt -save_guide_updates -verbose 1 {*}$route_options

# check
set markers 0
if {[file exists $build/detail_route_drc.rpt]} {
  set channel [open $build/detail_route_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $channel
}
puts "detail route markers $markers"
write_db $build/detail_route.odb
# a level whose router stops early goes on with its markers, which sign-off's DRC reports
if {$markers && ![info exists route_end_iteration]} {
  error "detailed route left $markers markers, see $build/detail_route_drc.rpt"
}
