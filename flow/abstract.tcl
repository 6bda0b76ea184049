source flow/common.tcl
source flow/$::env(LEVEL).tcl

# one corner a session
# with several corners loaded every view gets the slow clock-to-output, which hides hold at the top
set corner $::env(CORNER)
source $platform/liberty_suppressions.tcl
foreach lef [cell_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib [liberty_files [string toupper $corner] $flavours] {
  read_liberty -corner $corner $lib
}
read_db $build/detail_place.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# constraints without the port driver
# write_timing_model would count the clock port's driving cell into every arc, so the top would read hold about 25 ps better than flat timing
set sdc [open constraints/${top}_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $sdc] "\n"] {^\s*set_driving_cell\s}]
close $sdc
set view_sdc $build/abstract_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $lines "\n"]
close $channel
read_constraints $view_sdc

# stand-in tree
# a placed partition has bare clock nets that would put nanoseconds of insertion into the view, so a tree is built in this session only
if {![llength [get_cells -quiet clkbuf*]]} {
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -root_buf BUFx12f_ASAP7_75t_R -sink_clustering_enable
  set_propagated_clock [all_clocks]
}

estimate_parasitics -placement
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib
write_abstract_lef -bloat_occupied_layers $build/$top.lef
