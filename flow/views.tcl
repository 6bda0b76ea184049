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
foreach macro $macros {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
if {[info exists partition_lib]} {
  read_liberty -corner $corner [dict get $partition_lib $corner]
}
read_db $build/final.odb

# constraints without the port driver
# write_timing_model would count the clock port's driving cell into every arc, so the top would read hold about 25 ps better than flat timing
set sdc [open constraints/${top}_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $sdc] "\n"] {^\s*set_driving_cell\s}]
close $sdc
set view_sdc $build/views_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $lines "\n"]
close $channel
set ::clock_tree_built 1
read_spef $build/final.spef
read_constraints $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
  file copy -force constraints/${top}_func.sdc $build/${top}_func.sdc
  file copy -force constraints/${top}_shift.sdc $build/${top}_shift.sdc
}
