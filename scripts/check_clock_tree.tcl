# usage: ODB_FILE=cts.odb SDC_FILE=func.sdc SCOPE=top|u_laneN [SPEF=x.spef] [SCHEDULE=skew_schedule.csv] SKEW_LIMIT=80 INSERTION_LIMITS="core_clk=600 lane_clk*=350" openroad -exit scripts/check_clock_tree.tcl
#    a top with partition macros also takes [PARTITION_LIBERTY=lane_ss.lib] [PIN_INSERTION_LIMITS="core_clk=310"] [PIN_SPREAD_LIMIT=50]
#    or TOP=saloum NETLISTS="top.v lane.v" TOP_SPEF=top.spef PARTITION_SPEF=lane.spef SDC_FILE=... SCOPE=flat ... sta -exit scripts/check_clock_tree.tcl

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

# libraries
# the SIMPLE FF view of 250407 has arcs that the other corners lack, so the kit's older views are taken
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_liberty [lsearch -all -inline -not \
  [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*]] *250407*]
set macro_liberty [list $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeram_256x64.lib]
foreach file [concat [setting SS_LIBERTY $kit_liberty] [setting MACRO_LIBERTY $macro_liberty]] {
  read_liberty $file
}

# design and parasitics
set scope [setting SCOPE required]
set partitions [setting PARTITION_INSTANCES "u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7"]
if {$scope eq "flat"} {
  foreach file [setting NETLISTS required] {
    read_verilog $file
  }
  link_design [setting TOP required]
  read_sdc [setting SDC_FILE required]
  read_spef [setting TOP_SPEF required]
  foreach instance $partitions {
    read_spef -path $instance [setting PARTITION_SPEF required]
  }
} else {
  if {$scope ne "top" && $scope ni $partitions} {
    fail_input "SCOPE must be flat, top or one of $partitions"
  }
  read_db [setting ODB_FILE required]

  # partition timing models
  # a top reads each partition macro by the SS view that its own build wrote beside the top's build folder
  if {$scope eq "top"} {
    set models {}
    foreach instance $partitions {
      set cell [get_cells -quiet $instance]
      if {[llength $cell] == 0} continue
      set master [get_property $cell ref_name]
      if {$master ni $models && [llength [get_lib_cells -quiet */$master]] == 0} {
        lappend models $master
      }
    }
    set build_root [file dirname [file dirname [file normalize $::env(ODB_FILE)]]]
    set views [lmap master $models {file join $build_root $master ${master}_ss.lib}]
    if {[llength $models]} {
      foreach file [setting PARTITION_LIBERTY $views] {
        if {![file readable $file]} {
          fail_input "partition view $file cannot be read"
        }
        read_liberty $file
      }
    }
    foreach master $models {
      if {[llength [get_lib_cells -quiet */$master]] == 0} {
        fail_input "no Liberty view of the partition $master"
      }
    }
  }
  read_sdc [setting SDC_FILE required]
  # clocks are propagated ahead of the estimate, which leaves the wires of ideal clock nets out
  set_propagated_clock [all_clocks]
  if {[setting SPEF ""] ne ""} {
    read_spef $::env(SPEF)
  } else {
    # the platform's clock wire estimate is far above M5, where the flow routes the trees
    source $platform/setRC.tcl
    set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER M5]
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement"
  }
}
set_propagated_clock [all_clocks]
set derate [setting DERATE 0.05]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# sink arrivals, late derate at SS
proc level_of {name} {
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

set clock_names {}
set arrival [dict create]
set sink_clock [dict create]
set sink_level [dict create]
set partition_pins [dict create]
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] == 0} continue
  set clock_name [get_name $clock]
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set sink $cell_name

    # a partition macro lists every clock pin under each clock that reaches any of them,
    # so each of its pins is taken alone, under the one clock that reaches that pin,
    # and its level is the partition, which keeps it out of the top's reference arrival
    if {$cell_name in $partitions} {
      set sink [get_full_name $pin]
      set reaching [lmap found [get_property $pin clocks] {get_name $found}]
      if {[llength $reaching] != 1} {
        fail_input "$sink is reached by [llength $reaching] clocks ([join $reaching {, }]), not one"
      }
      if {[lindex $reaching 0] ne $clock_name} continue
      dict set partition_pins $sink $cell_name
    }

    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      fail_input "no clock arrival at [get_full_name $pin]"
    }
    if {[dict exists $sink_clock $sink]} {
      fail_input "$sink is clocked by [dict get $sink_clock $sink] and $clock_name"
    }
    dict set arrival $sink $value
    dict set sink_clock $sink $clock_name
    dict set sink_level $sink [level_of $sink]
    incr count
  }
  if {$count} {
    lappend clock_names $clock_name
  }
}
if {$scope eq "top"} {
  foreach instance $partitions {
    if {[llength [get_cells -quiet $instance]] && $instance ni [dict values $partition_pins]} {
      fail_input "no clock reaches a clock pin of the partition $instance"
    }
  }
}
if {[llength $clock_names] == 0} {
  fail_input "no clocked register found"
}

# scheduled sinks
# a partition run takes the rows of its own copy and drops the instance prefix,
# a top run takes the rows outside every partition, and a flat run takes every row
set offset [dict create]
set schedule_rows {}
set schedule_file [setting SCHEDULE ""]
if {$schedule_file ne ""} {
  set channel [open $schedule_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {![string match "group,clock,instances,offset_ps,low_ps,high_ps,reason*" [lindex $lines 0]]} {
    fail_input "$schedule_file: header is not group,clock,instances,offset_ps,low_ps,high_ps,reason"
  }
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line ,] group clock patterns target
    if {![string is double -strict $target]} {
      fail_input "$schedule_file: group $group has no offset_ps"
    }
    set cells {}
    foreach pattern $patterns {
      set level [level_of $pattern]
      if {$scope eq "top" && $level ne "top"} continue
      if {$scope ni {top flat}} {
        if {$level ne $scope} continue
        set pattern [string range $pattern [string length $scope/] end]
      }
      set matched [get_cells -quiet $pattern]
      if {[llength $matched] == 0} {
        fail_input "group $group: $pattern matches no instance"
      }
      foreach cell $matched {
        set cell_name [get_full_name $cell]
        if {![dict exists $arrival $cell_name]} {
          fail_input "group $group: $cell_name has no clocked register pin"
        }
        if {[dict exists $offset $cell_name]} {
          fail_input "group $group: $cell_name is already scheduled"
        }
        dict set offset $cell_name $target
        lappend cells $cell_name
      }
    }
    if {[llength $cells]} {
      lappend schedule_rows [list $group $target $cells]
    }
  }
}
puts "scheduled sinks [dict size $offset] in [llength $schedule_rows] groups"

# reference arrival, mean of the unscheduled sinks of each clock and level
set reference_sum [dict create]
set reference_count [dict create]
dict for {cell_name value} $arrival {
  if {[dict exists $offset $cell_name]} continue
  set key [list [dict get $sink_clock $cell_name] [dict get $sink_level $cell_name]]
  dict incr reference_count $key
  if {![dict exists $reference_sum $key]} {
    dict set reference_sum $key 0.0
  }
  dict set reference_sum $key [expr {[dict get $reference_sum $key] + $value}]
}

proc reference_arrival {cell_name} {
  set key [list [dict get $::sink_clock $cell_name] [dict get $::sink_level $cell_name]]
  if {![dict exists $::reference_count $key]} {
    fail_input "$cell_name: no unscheduled register of [join $key { in }] to compare with"
  }
  return [expr {[dict get $::reference_sum $key] / [dict get $::reference_count $key]}]
}

if {[info exists ::arrivals_only]} return

# limits
set skew_limit [setting SKEW_LIMIT required]
set insertion_limits [setting INSERTION_LIMITS ""]
set pin_clocks [lsort -unique [lmap pin [dict keys $partition_pins] {dict get $sink_clock $pin}]]
set pin_insertion_limits {}
set pin_spread_limit 0
if {[llength $pin_clocks]} {
  set pin_insertion_limits [setting PIN_INSERTION_LIMITS "core_clk=310"]
  set pin_spread_limit [setting PIN_SPREAD_LIMIT 50]
  if {![string is double -strict $pin_spread_limit]} {
    fail_input "PIN_SPREAD_LIMIT $pin_spread_limit is not a number"
  }
}
foreach {rules names} [list $insertion_limits $clock_names $pin_insertion_limits $pin_clocks] {
  foreach rule $rules {
    lassign [split $rule =] pattern limit
    if {![string is double -strict $limit] || [llength [lsearch -all -glob $names $pattern]] == 0} {
      fail_input "insertion limit $rule names no clock of [join $names {, }]"
    }
  }
}

# insertion and skew per clock
# skew is the spread of late arrivals after each scheduled sink's offset is taken off, without clock reconvergence credit
# partition clock pins at a top are kept out of the skew and judged by their own spread, because the partition's tree follows each pin
set failures 0
foreach clock_name $clock_names {
  set count 0
  set total 0.0
  set latest -1e30
  set latest_sink ""
  set low 1e30
  set high -1e30
  set pins 0
  set pin_latest -1e30
  set pin_latest_sink ""
  set pin_earliest 1e30
  dict for {cell_name value} $arrival {
    if {[dict get $sink_clock $cell_name] ne $clock_name} continue
    if {[dict exists $partition_pins $cell_name]} {
      incr pins
      if {$value > $pin_latest} {
        set pin_latest $value
        set pin_latest_sink $cell_name
      }
      set pin_earliest [expr {min($pin_earliest, $value)}]
      continue
    }
    incr count
    set total [expr {$total + $value}]
    if {$value > $latest} {
      set latest $value
      set latest_sink $cell_name
    }
    if {[dict exists $offset $cell_name]} {
      set value [expr {$value - [dict get $offset $cell_name]}]
    }
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }

  if {$count} {
    set skew [expr {$high - $low}]
    puts [format "%s: %d sinks, latest %s" $clock_name $count $latest_sink]
    puts [format "FIGURE %s_insertion_max_ps %.1f" $clock_name $latest]
    puts [format "FIGURE %s_insertion_mean_ps %.1f" $clock_name [expr {$total / $count}]]
    puts [format "FIGURE %s_skew_ps %.1f" $clock_name $skew]
    if {$skew > $skew_limit} {
      puts [format "miss: %s skew %.1f ps over %s ps" $clock_name $skew $skew_limit]
      incr failures
    }
  }

  # partition pins
  if {$pins} {
    set spread [expr {$pin_latest - $pin_earliest}]
    puts [format "%s: partition pins %d, latest %s" $clock_name $pins $pin_latest_sink]
    puts [format "FIGURE %s_partition_pin_insertion_max_ps %.1f" $clock_name $pin_latest]
    puts [format "FIGURE %s_partition_pin_spread_ps %.1f" $clock_name $spread]
    if {$spread > $pin_spread_limit} {
      puts [format "miss: %s partition pin spread %.1f ps over %s ps" $clock_name $spread $pin_spread_limit]
      incr failures
    }
    foreach rule $pin_insertion_limits {
      lassign [split $rule =] pattern limit
      if {[string match $pattern $clock_name] && $pin_latest > $limit} {
        puts [format "miss: %s insertion %.1f ps at %s over %s ps" $clock_name $pin_latest $pin_latest_sink $limit]
        incr failures
      }
    }
  }

  # the flop limits bind the partition pins too, since every flop behind a pin is clocked later
  set latest [expr {max($latest, $pin_latest)}]
  foreach rule $insertion_limits {
    lassign [split $rule =] pattern limit
    if {[string match $pattern $clock_name] && $latest > $limit} {
      puts [format "miss: %s insertion %.1f ps over %s ps" $clock_name $latest $limit]
      incr failures
    }
  }
}

if {$failures} {
  puts "FAIL clock tree, $failures misses"
  exit 1
}
puts "PASS clock tree"
