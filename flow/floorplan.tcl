source flow/common.tcl
source flow/$::env(LEVEL).tcl

read_platform
read_verilog $build/synth.v
link_design $top
read_constraints constraints/${top}_func.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# each SI loops back to its own QN until the chains are stitched in placement order, which keeps SI timed without tie cells
# SE joins scan_en now so that its buffer tree is built with the rest
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}
puts "scan flops $swapped"

source $floorplan_script
