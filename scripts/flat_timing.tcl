# usage: KIT=build/saloum/kit TOP=saloum NETLISTS="top.v lane.v" MODES="func=func.sdc[,more.sdc] shift=shift.sdc" TOP_SPEF_SS=.. TOP_SPEF_FF=.. PARTITION_SPEF_SS=.. PARTITION_SPEF_FF=.. sta -exit scripts/flat_timing.tcl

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
      # a mode session exits 3 on negative slack; any other failure, an unread file among them, is a run that did not
      # happen (sta exits 1 on its own errors too, which were counted as negative slack up to commit 04059c6)
      if {$code != 3} {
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

# a mode names its SDC files, comma-separated, read in that order
lassign [split $::env(FLAT_MODE) =] mode sdc_list
set sdcs [split $sdc_list ,]
if {![llength $sdcs]} {
  puts "ERROR mode $::env(FLAT_MODE): no SDC"
  exit 2
}
foreach sdc $sdcs {
  if {$sdc eq "" || ![file readable $sdc]} {
    puts "ERROR mode $::env(FLAT_MODE): no readable SDC $sdc"
    exit 2
  }
}

# libraries, standard cells first so that times are in ps
# the flow's copies in its kit folder (KIT), in which the clock gates' GCLK arcs have no enable condition, as sign-off
# times them: read from the platform, an ICG whose SE is held at 1 passes no clock edge in this sta, and every register
# behind a clock gate went untimed in shift (the check of record saloum_top_6 found no path into g_slice[3].u_cov_bank
# in shift, where the top's shift views read -53.8 ps at FF). The SIMPLE FF view of 250407 has arcs that the other
# corners lack, so only the first release of each library is read, as the flow does
set platform $::env(FLOW_HOME)/platforms/asap7
set macros [list $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeram_256x64.lib]
define_corners ss ff
foreach corner {ss ff} {
  set name [string toupper $corner]_LIBERTY
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set files $::env($name)
  } else {
    set kit [setting KIT required]
    set first [dict create]
    foreach file [lsort [glob -nocomplain $kit/asap7sc7p5t_*_{L,R,SL}VT_[string toupper $corner]_nldm_*.lib]] {
      regexp {^(.*)_nldm_} [file tail $file] -> family
      if {![dict exists $first $family]} {
        dict set first $family $file
      }
    }
    set files [dict values $first]
    if {[llength $files] < 3} {
      puts "ERROR mode $::env(FLAT_MODE): [llength $files] [string toupper $corner] libraries in $kit"
      exit 2
    }
  }
  foreach file [concat $files [setting MACRO_LIBERTY $macros]] {
    read_liberty -corner $corner $file
  }
}

# hierarchy
foreach file [setting NETLISTS required] {
  read_verilog $file
}
link_design [setting TOP required]

# parasitics
# one set for both corners where each level has one SPEF, as the extraction rules are the same at SS and FF; read with
# -corner in this sta, the SPEFs annotated almost no driver (229,899 unannotated on the top with its partitions) and
# the clock trees were timed without their wires, which no check saw
set partitions [setting PARTITION_INSTANCES "u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7"]
set top_spefs [list [setting TOP_SPEF_SS required] [setting TOP_SPEF_FF required]]
set partition_spefs [list [setting PARTITION_SPEF_SS required] [setting PARTITION_SPEF_FF required]]
if {[lindex $top_spefs 0] ne [lindex $top_spefs 1] || [lindex $partition_spefs 0] ne [lindex $partition_spefs 1]} {
  puts "ERROR mode $mode: a SPEF per corner is not supported; give each level one SPEF for both corners"
  exit 2
}
read_spef [lindex $top_spefs 0]
foreach instance $partitions {
  read_spef -path $instance [lindex $partition_spefs 0]
}
# a sanity check of the annotation: a run in which the SPEFs reach almost no driver is a failed run. Some drivers stay
# unannotated by construction: floating outputs, ports, and the nets across a partition's edge, which are split
# between two SPEFs (0.6% of the top with its partitions, 3.7% of the two-block test case), so the bound is 5%
set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "ERROR mode $mode: no parasitic annotation report"
  exit 2
}
set drivers [llength [get_cells -hierarchical *]]
puts [format "mode %s: %d drivers without parasitics, against %d cells" $mode $unannotated $drivers]
if {$unannotated > 0.05 * $drivers} {
  puts "ERROR mode $mode: $unannotated drivers without parasitics"
  exit 2
}

# constraints and derates
# the SRAM views are typical only, so their arcs take another 10% on top of the OCV derate
foreach sdc $sdcs {
  read_sdc $sdc
}
# the SDC leaves the clocks ideal, as every stage of the flow propagates them itself after reading it; without this
# line the check timed every clock ideal up to commit 04059c6, so the SRAMs' scheduled offsets went unseen and their
# write data missed hold by up to 14.6 ps against a clock that the tree brings 63 ps early
set_propagated_clock [all_clocks]
set derate [setting DERATE 0.05]
set memory_derate [setting MEMORY_DERATE 0.10]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
set memories [get_lib_cells -quiet {*/fakeram*}]
if {[llength $memories]} {
  set_timing_derate -cell_delay -late [expr {(1.0 + $derate) * (1.0 + $memory_derate)}] $memories
  set_timing_derate -cell_delay -early [expr {(1.0 - $derate) * (1.0 - $memory_derate)}] $memories
}

# a clock left ideal is a failed run, not a figure
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    puts "ERROR mode $mode: clock [get_property $clock full_name] is ideal"
    exit 2
  }
}

# internal paths
# from register and SRAM clock pins to register and SRAM data pins. The SDC's port delays are budgets against the
# mean clock arrival, which sign-off adds and a flat session does not know, so paths from and to the top's ports read
# 150 ps off here (sign-off's slack check times them); the flat check is for the paths across the partition edges
set memories_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[string match fakeram* [get_property $cell ref_name]]} {
    lappend memories_cells $cell
  }
}
set from_pins [all_registers -clock_pins]
set to_pins [all_registers -data_pins]
foreach cell $memories_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend from_pins $pin
    } else {
      lappend to_pins $pin
    }
  }
}
puts [format "mode %s: %d start pins, %d end pins, %d SRAMs" $mode [llength $from_pins] [llength $to_pins] \
  [llength $memories_cells]]
# a register that no clock reaches is untimed, and a run that leaves registers untimed is a failed run
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  puts "ERROR mode $mode: [llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
  exit 2
}
if {![llength $from_pins] || ![llength $to_pins]} {
  puts "ERROR mode $mode: no register to time"
  exit 2
}

# setup and hold at SS and FF
set failures 0
foreach {corner check delay} {ss setup max ss hold min ff setup max ff hold min} {
  set ends [find_timing_paths -from $from_pins -to $to_pins -path_delay $delay -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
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
  puts [format "FIGURE %s_%s_%s_wns_ps %.1f" $mode $check $corner $worst]
  puts [format "FIGURE %s_%s_%s_violations %d" $mode $check $corner $violations]
  if {$worst < 0} {
    report_checks -from $from_pins -to $to_pins -path_delay $delay -scenes $corner -group_path_count 3 -format end
    report_checks -from $from_pins -to $to_pins -path_delay $delay -scenes $corner
    incr failures
  }
}

if {$failures} {
  puts "FAIL flat timing in $mode"
  exit 3
}
puts "PASS flat timing in $mode"
