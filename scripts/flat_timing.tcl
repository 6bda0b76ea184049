# usage: TOP=saloum NETLISTS="top.v lane.v" MODES="func=func.sdc shift=shift.sdc" TOP_SPEF_SS=.. TOP_SPEF_FF=.. PARTITION_SPEF_SS=.. PARTITION_SPEF_FF=.. sta -exit scripts/flat_timing.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    puts "ERROR $name is not set"
    exit 2
  }
  return $default
}

# each mode is timed in a session of its own, because modes read into one session mixed their clocks
if {![info exists ::env(FLAT_MODE)]} {
  set failures 0
  foreach entry [setting MODES required] {
    set ::env(FLAT_MODE) $entry
    set status [catch {exec [info nameofexecutable] -no_splash -exit [info script] >@ stdout 2>@ stderr} message options]
    if {$status} {
      set code [lindex [dict get $options -errorcode] end]
      if {$code != 1} {
        puts "ERROR mode $entry did not run: $message"
        exit 2
      }
      incr failures
    }
  }
  if {$failures} {
    puts "FAIL flat timing, $failures modes with negative slack"
    exit 1
  }
  puts "PASS flat timing"
  exit 0
}

lassign [split $::env(FLAT_MODE) =] mode sdc
if {$sdc eq "" || ![file readable $sdc]} {
  puts "ERROR mode $::env(FLAT_MODE): no readable SDC"
  exit 2
}

# libraries, standard cells first so that times are in ps
# the SIMPLE FF view of 250407 has arcs that the other corners lack, so the kit's older views are taken
set platform $::env(FLOW_HOME)/platforms/asap7
set macros [list $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeram_256x64.lib]
define_corners ss ff
foreach corner {ss ff} {
  set files [lsearch -all -inline -not \
    [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_[string toupper $corner]_nldm_*.lib*]] *250407*]
  foreach file [concat [setting [string toupper $corner]_LIBERTY $files] [setting MACRO_LIBERTY $macros]] {
    read_liberty -corner $corner $file
  }
}

# hierarchy
foreach file [setting NETLISTS required] {
  read_verilog $file
}
link_design [setting TOP required]

# parasitics, one set per corner
set partitions [setting PARTITION_INSTANCES "u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7"]
foreach corner {ss ff} {
  read_spef -corner $corner [setting TOP_SPEF_[string toupper $corner] required]
  foreach instance $partitions {
    read_spef -corner $corner -path $instance [setting PARTITION_SPEF_[string toupper $corner] required]
  }
}

# constraints and derates
# the SRAM views are typical only, so their arcs take another 10% on top of the OCV derate
read_sdc $sdc
set derate [setting DERATE 0.05]
set memory_derate [setting MEMORY_DERATE 0.10]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
set memories [get_lib_cells -quiet {*/fakeram*}]
if {[llength $memories]} {
  set_timing_derate -cell_delay -late [expr {(1.0 + $derate) * (1.0 + $memory_derate)}] $memories
  set_timing_derate -cell_delay -early [expr {(1.0 - $derate) * (1.0 - $memory_derate)}] $memories
}

# setup at SS and hold at FF
set failures 0
foreach {corner check delay} {ss setup max ff hold min} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "ERROR mode $mode: no $check path at $corner"
    exit 2
  }
  set worst [get_property [lindex $ends 0] slack]
  set violations 0
  foreach path_end $ends {
    if {[get_property $path_end slack] < 0} {
      incr violations
    }
  }
  puts [format "FIGURE %s_%s_wns_ps %.1f" $mode $check $worst]
  puts [format "FIGURE %s_%s_violations %d" $mode $check $violations]
  if {$worst < 0} {
    report_checks -path_delay $delay -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay $delay -scenes $corner
    incr failures
  }
}

if {$failures} {
  puts "FAIL flat timing in $mode"
  exit 1
}
puts "PASS flat timing in $mode"
