yosys -import
source flow/common.tcl
source flow/$::env(LEVEL).tcl
set rtl_dir $::env(RTL_DIR)

# cells and macros as black boxes
foreach lib [liberty_files SS $flavours] {
  read_liberty -lib $lib
}
foreach macro $macros {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

set slang_args [list -D SYNTHESIS --top $top -I $rtl_dir --ignore-assertions]
if {$hierarchical} {
  lappend slang_args --keep-hierarchy
}
foreach module [concat clock_gate $blackboxes] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[lsort [glob $rtl_dir/*.sv]]

# clock gates
# the wrapper's latch and AND become the kit's ICG cell
read_verilog -overwrite flow/clock_gate.v
hierarchy -check -top $top

# coarse
# carry-save trees and booth multipliers keep the MAC and the loop adders shallow
if {$hierarchical} {
  synth -top $top -booth -arith_tree -noabc -run :fine
} else {
  synth -top $top -flatten -booth -arith_tree -noabc -run :fine
}
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge
yosys rename -wire

# flops
# DFFHQx4 has no scan twin, so every flop becomes a DFFHQNx* that the floorplan swaps for SDFH
techmap -map $platform/yoSys/cells_latch_L.v
set seq_lib [lindex [glob $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
set dff_dont_use {}
foreach pattern {DFFHQx4* DFFL* SDF* ICG*} {
  lappend dff_dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dff_dont_use
opt

# logic
setundef -zero
set abc_constraints $build/synth_abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set abc_args [list -D $abc_delay -constr $abc_constraints]
foreach lib [liberty_files SS $mapping_flavours] {
  lappend abc_args -liberty $lib
}
foreach pattern $dont_use {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# netlist
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped
set stat_args {}
foreach lib [liberty_files SS $flavours] {
  lappend stat_args -liberty $lib
}
tee -o $build/synth_stat.txt stat -top $top {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# cell count
# logic leaves out the buffers and tie cells that synthesis adds, and a hierarchical design counts its totals only
set cells 0
set logic 0
set channel [open $build/synth_stat.txt]
foreach line [split [read $channel] "\n"] {
  if {[string match "*=== design hierarchy ===*" $line]} {
    set cells 0
    set logic 0
  }
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)$} $line -> count cell]} continue
  incr cells $count
  if {![regexp {^(BUF|TIE)} $cell]} {
    incr logic $count
  }
}
close $channel
set channel [open $build/synth_cells.txt w]
puts $channel "cells $cells logic $logic"
close $channel
