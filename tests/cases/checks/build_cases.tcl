# usage: CASE=hold_small|hold_large|slvt|abstract|top_column|top_wide GCD=<stock gcd results> OUT=<scratch> openroad -exit tests/cases/checks/build_cases.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set gcd $::env(GCD)
set out $::env(OUT)
set case $::env(CASE)

switch -glob $case {
  hold_* {
    # hold margins beyond the flow's own make repair_timing add buffers, and the large one far too many; they are never legalized
    set margin [dict get {hold_small 30 hold_large 100} $case]
    foreach file [lsearch -all -inline -not [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_*.lib*]] *250407*] {
      read_liberty $file
    }
    read_db $gcd/4_cts.odb
    read_sdc $gcd/4_cts.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $margin
    write_db $out/$case.odb
  }
  slvt {
    # every second logic cell moves to its SLVT twin, which shares the footprint
    read_db $gcd/6_final.odb
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set db [ord::get_db]
    set index 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_R $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
      set twin [$db findMaster [string range $name 0 end-1]SL]
      if {$twin ne "NULL" && [incr index] % 2 == 0} {
        $inst swapMaster $twin
      }
    }
    write_db $out/slvt.odb
  }
  abstract {
    read_db $gcd/6_final.odb
    write_abstract_lef $out/gcd.lef
  }
  top_* {
    set channel [dict get {top_column 4.32 top_wide 20.25} $case]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $out/gcd.lef
    read_verilog [file dirname [info script]]/two_gcd.v
    link_design two_gcd
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[$block findInst u_lane0] getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set die_width [expr {$width + 10.8}]
    set die_height [expr {2 * $height + $channel}]
    initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
      -core_area [list 0 0 $die_width $die_height]
    place_inst -name u_lane0 -location {0 0} -status FIRM
    place_inst -name u_lane1 -location [list 0 [expr {$height + $channel}]] -status FIRM
    write_db $out/$case.odb
  }
  default {
    puts "ERROR unknown case $case"
    exit 2
  }
}
