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

# constraints of both modes
# write_timing_model would count the clock port's driving cell into every arc, so the top would read hold about 25 ps
# better than flat timing; the driver is left out
# the model carries the arcs of func and shift together, so that the top times the partition in both: scan_clk is a
# clock beside the functional ones, and test_mode, scan_en and the scan inputs are left free
set sdc [open constraints/${top}_func.sdc]
set lines {}
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line] || [regexp {^\s*set_case_analysis\s} $line]} continue
  lappend lines $line
  if {[regexp {^\s*create_clock\s+-name\s+acq_clk\s} $line]} {
    lappend lines "create_clock -name scan_clk -period 10000 \[get_ports scan_clk\]"
  }
}
close $sdc
if {[lsearch -regexp $lines {^create_clock -name scan_clk}] < 0} {
  error "no acq_clk clock in constraints/${top}_func.sdc to place scan_clk beside"
}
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
