set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set kit $build/kit
set threads 4

# libraries
# flops and tie cells are LVT, logic is mapped to LVT and RVT, and repair may swap a cell to SLVT
set flavours {L R SL}
set mapping_flavours {L R}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* TIE*}

# the kit ships a later release of the FF RVT simple cells whose arcs the other corners lack, so only the first release of each library is read
proc liberty_files {corner flavours} {
  global kit
  set first {}
  foreach flavour $flavours {
    foreach file [lsort [glob $kit/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_*.lib]] {
      regexp {^(.*)_nldm_} [file tail $file] -> family
      if {![dict exists $first $family]} {
        dict set first $family $file
      }
    }
  }
  return [dict values $first]
}

proc cell_lefs {} {
  global platform flavours macros partition_lef
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour $flavours {
    lappend files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    lappend files $platform/lef/$macro.lef
  }
  if {[info exists partition_lef]} {
    lappend files $partition_lef
  }
  return $files
}

if {[info commands ord::get_db] eq ""} return

set_thread_count $threads

# corners
# placement is judged at ss; ff joins for hold from the clock tree on
set corners {ss SS}

proc read_platform {} {
  global platform corners macros flavours partition_lib
  source $platform/liberty_suppressions.tcl
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  define_corners {*}[dict keys $corners]
  dict for {corner suffix} $corners {
    foreach lib [liberty_files $suffix $flavours] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    if {[info exists partition_lib]} {
      read_liberty -corner $corner [dict get $partition_lib $corner]
    }
  }
}

proc read_design_db {file} {
  global platform dont_use
  read_platform
  read_db $file
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use
}

# constraints
# every object finder fails on an empty match while the sdc is read, so that a constraint that matches nothing stops the stage
proc read_constraints {sdc} {
  foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$finder ::strict_$finder
    proc ::$finder {args} [string map [list FINDER $finder] {
      set found [uplevel 1 [list ::strict_FINDER {*}$args]]
      if {![llength $found] && "-quiet" ni $args} {
        error "FINDER $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$finder {}
    rename ::strict_$finder ::$finder
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set found [string trim [read $channel]]
  close $channel
  if {$found ne ""} {
    puts [join [lrange [split $found "\n"] 0 20] "\n"]
    error "check_setup is not clean, see $report"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# hold repair
# one call of repair_timing -hold stops after a single pass and leaves endpoints that a second pass mends,
# so it is called again until a pass gains less than a picosecond of worst or total slack. Each pass is legalized
# before its slack is read: judged on the unlegalized cells, a pass looked clean and legalization then took up to
# 17 ps back, so the loop stopped after one pass. The moved cells' nets are estimated again when the slack is read.
# The ECO passes its own legalization, which moves only new and resized cells.
proc repair_hold {margin percent {legalization detailed_placement}} {
  set worst [sta::worst_slack -min]
  set total [sta::total_negative_slack -min]
  puts [format "hold before repair: worst %.1f ps, total %.1f ps" $worst $total]
  for {set pass 1} {$pass <= 6 && $worst < 0} {incr pass} {
    repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
    uplevel #0 $legalization
    set next_worst [sta::worst_slack -min]
    set next_total [sta::total_negative_slack -min]
    puts [format "hold pass %d, legalized: worst %.1f ps, total %.1f ps" $pass $next_worst $next_total]
    if {$next_worst - $worst < 1.0 && $next_total - $total < 1.0} break
    set worst $next_worst
    set total $next_total
  }
}
