# usage: ODB_FILE=final.odb SDC_FILE=func.sdc SPEF=final.spef [MARGIN_PS=100] [MEMORIES="fakeram7_128x64 fakeram_256x64"] [PARTITION_LIBERTY=lane_ss.lib] openroad -exit scripts/check_sram_slack.tcl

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

proc fail_input {message} {
  puts "ERROR $message"
  exit 2
}

proc readable {name} {
  set file [setting $name required]
  if {![file isfile $file] || ![file readable $file]} {
    fail_input "$name $file cannot be read"
  }
  return $file
}

set margin [setting MARGIN_PS 100]
if {![string is double -strict $margin]} {
  fail_input "MARGIN_PS $margin is not a number"
}
set odb_file [readable ODB_FILE]
set sdc_file [readable SDC_FILE]
set spef_file [readable SPEF]

# libraries at SS
# the SIMPLE FF view of 250407 has arcs that the other corners lack, so the kit's older views are taken
set platform $::env(FLOW_HOME)/platforms/asap7
set memories [setting MEMORIES "fakeram7_128x64 fakeram_256x64"]
set kit_liberty [lsearch -all -inline -not \
  [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*]] *250407*]
if {[llength $kit_liberty] == 0} {
  fail_input "no SS Liberty of the kit under $platform"
}
foreach file [concat $kit_liberty [lmap memory $memories {file join $platform lib NLDM $memory.lib}]] {
  if {[catch {read_liberty $file} message]} {
    fail_input "$file: $message"
  }
}

# design
if {[catch {read_db $odb_file} message]} {
  fail_input "$odb_file: $message"
}
set block [ord::get_db_block]

# partition views
# a partition macro is timed by the SS view that its own build wrote beside the top's build folder
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $memories && [$master getName] ni $partitions} {
    lappend partitions [$master getName]
  }
}
set build_root [file dirname [file dirname [file normalize $odb_file]]]
set views [lmap master $partitions {file join $build_root $master ${master}_ss.lib}]
foreach file [setting PARTITION_LIBERTY $views] {
  if {![file readable $file]} {
    fail_input "partition view $file cannot be read"
  }
  if {[catch {read_liberty $file} message]} {
    fail_input "$file: $message"
  }
}
foreach master $partitions {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    fail_input "no Liberty view of the partition $master"
  }
}

# constraints as sign-off reads them after the tree
# an object finder that matches nothing stops the check, because a constraint that matches nothing was not read
set ::clock_tree_built 1
set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach finder $finders {
  rename ::$finder ::strict_$finder
  proc ::$finder {args} [string map [list FINDER $finder] {
    set found [uplevel 1 [list ::strict_FINDER {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      error "FINDER $args matches nothing"
    }
    return $found
  }]
}
set failed [catch {read_sdc $sdc_file} message]
foreach finder $finders {
  rename ::$finder {}
  rename ::strict_$finder ::$finder
}
if {$failed} {
  fail_input "$sdc_file: $message"
}

# parasitics
# a SPEF of another design is read with warnings only, so its design name is compared first
set channel [open $spef_file]
set header [read $channel 4096]
close $channel
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> spef_design] || $spef_design ne [$block getName]} {
  fail_input "$spef_file is not a SPEF of [$block getName]"
}
if {[catch {read_spef $spef_file} message]} {
  fail_input "$spef_file: $message"
}
set_propagated_clock [all_clocks]

# memories, by the timer's names, which drop the database's escapes
set srams {}
set sram_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $memories} {
    set cell [get_cells [$inst getName]]
    lappend sram_cells $cell
    lappend srams [get_full_name $cell]
  }
}
if {[llength $srams] == 0} {
  puts "FAIL no instance of [join $memories {, }] in $odb_file"
  exit 1
}

# every net at a memory pin must carry the extracted wire
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set word [string trim $line]
  if {$word ne "" && [llength $word] == 1} {
    dict set unannotated $word 1
  }
}
set inputs {}
set clock_pins {}
foreach cell $sram_cells {
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    if {[llength [get_property $pin clocks]]} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
    set drivers [lmap driver [get_pins -quiet -of_objects $net -filter "direction==output"] {get_full_name $driver}]

    # get_ports -of_objects on a net returns null ports here, so input ports are taken from the database
    foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [$bterm getName]
      }
    }
    foreach driver $drivers {
      if {[dict exists $unannotated $driver]} {
        fail_input "net [get_full_name $net] at [get_full_name $pin] has no parasitics in $spef_file"
      }
    }
  }
}

# worst setup path into and out of every memory
# a path out of a memory starts at its clock pin
proc memory_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

set worst [dict create]
set counts [dict create]
foreach {direction pins} [list in $inputs out $clock_pins] {
  if {[llength $pins] == 0} continue
  if {$direction eq "in"} {
    set ends [find_timing_paths -path_delay max -to $pins -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -path_delay max -from $pins -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  }
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} continue
    if {$direction eq "in"} {
      set sram [memory_of [get_property $path_end endpoint]]
    } else {
      set sram [memory_of [get_property $path_end startpoint]]
    }
    if {$sram ni $srams} {
      fail_input "a path at a memory pin neither starts nor ends at a memory: [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
    }
    set key [list $sram $direction]
    dict incr counts $key
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_property $path_end startpoint] [get_property $path_end endpoint]]
    }
  }
}

# judge
set failures 0
set overall 1e30
set overall_key ""
foreach sram [lsort $srams] {
  foreach direction {in out} {
    set key [list $sram $direction]
    if {![dict exists $worst $key]} {
      puts "miss: no constrained setup path $direction of $sram"
      incr failures
      continue
    }
    lassign [dict get $worst $key] slack from to
    puts [format "%-40s %-3s %5d paths, worst %7.1f ps, %s to %s" $sram $direction [dict get $counts $key] $slack \
      [get_full_name $from] [get_full_name $to]]
    if {$slack < $overall} {
      set overall $slack
      set overall_key $key
    }
    if {$slack < $margin} {
      puts [format "miss: %s %s %.1f ps, under %s ps" $sram $direction $slack $margin]
      incr failures
    }
  }
}
puts "FIGURE sram_count [llength $srams]"
if {$overall_key ne ""} {
  puts [format "FIGURE sram_setup_slack_ps %.1f" $overall]
  lassign [dict get $worst $overall_key] slack from to
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {slew cap fanout}
}

if {$failures} {
  puts "FAIL SRAM setup slack, $failures misses"
  exit 1
}
puts [format "PASS SRAM setup slack, at least %.1f ps" $overall]
