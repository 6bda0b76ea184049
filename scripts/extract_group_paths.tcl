proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    puts "ERROR $name is not set. Needed: ODB_FILE SDC_FILE SS_LIBERTY FF_LIBERTY GROUP_FILE PATH_FILE,\
      optional: SS_SPEF FF_SPEF RC_SCRIPT CLOCK_MODE (ideal|propagated) DERATE MEMORY_DERATE THREADS"
    exit 2
  }
  return $default
}

proc picoseconds {seconds} {
  set value [format %.1f [expr {$seconds * 1e12}]]
  if {$value == 0} {
    return 0.0
  }
  return $value
}

set_thread_count [setting THREADS 4]

# corners and design
define_corners ss ff
foreach file [setting SS_LIBERTY required] {
  read_liberty -corner ss $file
}
foreach file [setting FF_LIBERTY required] {
  read_liberty -corner ff $file
}
read_db [setting ODB_FILE required]
read_sdc [setting SDC_FILE required]

# parasitics
if {[setting SS_SPEF ""] ne ""} {
  read_spef -corner ss $::env(SS_SPEF)
  read_spef -corner ff [setting FF_SPEF required]
} else {
  source [setting RC_SCRIPT $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  estimate_parasitics -placement
}

# clocks
set clock_mode [setting CLOCK_MODE ideal]
if {$clock_mode eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$clock_mode eq "ideal"} {
  unset_propagated_clock [all_clocks]
} else {
  puts "ERROR CLOCK_MODE must be ideal or propagated, not $clock_mode"
  exit 2
}

# ocv and memory derates
set derate [setting DERATE 0.05]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

set registers [all_registers -cells]
set memories {}
foreach cell $registers {
  if {[get_property $cell is_memory]} {
    lappend memories $cell
  }
}

# the SRAM views are typical only, and their arcs and checks are stretched by MEMORY_DERATE on top of
# the OCV derate, so a 50 ps hold check is timed as 55 ps.
set memory_derate [setting MEMORY_DERATE 0.10]
if {[llength $memories] > 0} {
  set_timing_derate -cell_delay -late [expr {(1.0 + $derate) * (1.0 + $memory_derate)}] $memories
  set_timing_derate -cell_delay -early [expr {(1.0 - $derate) * (1.0 - $memory_derate)}] $memories
  set_timing_derate -cell_check -late [expr {1.0 + $memory_derate}] $memories
  set_timing_derate -cell_check -early [expr {1.0 + $memory_derate}] $memories
}

# register groups
set clocked [dict create]
foreach cell $registers {
  dict set clocked [get_full_name $cell] 1
}

set group_of [dict create]
set group_cells [dict create]
set group_file [open [setting GROUP_FILE required]]
while {[gets $group_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [string match "group,*" $line]} {
    continue
  }
  lassign [split $line ,] name clock patterns
  set cells {}
  foreach pattern [regexp -all -inline {\S+} $patterns] {
    set matched [get_cells -quiet $pattern]
    if {[llength $matched] == 0} {
      puts "ERROR group $name: $pattern matches no instance"
      exit 2
    }
    foreach cell $matched {
      set cell_name [get_full_name $cell]
      if {![dict exists $clocked $cell_name]} {
        continue
      }
      if {[dict exists $group_of $cell_name] && [dict get $group_of $cell_name] ne $name} {
        puts "ERROR $cell_name is in groups [dict get $group_of $cell_name] and $name"
        exit 2
      }
      dict set group_of $cell_name $name
      lappend cells $cell
    }
  }
  if {[llength $cells] == 0} {
    puts "ERROR group $name holds no register or memory"
    exit 2
  }
  dict set group_cells $name $cells
  puts "group $name: [llength $cells] registers"
}
close $group_file

# unscheduled registers, memories and input ports launch from the reference group, and are listed
# explicitly because the worst path into a group may start in another group and hide them.
set reference [all_inputs -no_clocks]
foreach cell $registers {
  if {![dict exists $group_of [get_full_name $cell]]} {
    lappend reference $cell
  }
}
puts "group ref: [llength $reference] registers and inputs"

proc group_of_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ref
  }
  set cell_name [get_full_name [$pin instance]]
  if {[dict exists $::group_of $cell_name]} {
    return [dict get $::group_of $cell_name]
  }
  return ref
}

# keep the worst path of each launch and capture pair. dmax and dmin are taken back from the tool's
# slack, so that the row weights equal the slack at zero offset whatever the launch edge.
proc collect {path_ends corner} {
  foreach path_end $path_ends {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set start_pin [[[$path_end path] start_path] pin]
    set end_pin [$path_end pin]
    set pair [list [group_of_pin $start_pin] [group_of_pin $end_pin]]
    set slack [$path_end slack]
    if {[dict exists $::worst $corner $pair] && [lindex [dict get $::worst $corner $pair] 0] <= $slack} {
      continue
    }
    set clock [$path_end target_clk]
    set period [$clock period]
    set margin [$path_end margin]
    set required [$path_end data_required_time]
    set latency [$path_end target_clk_delay]
    if {$corner eq "ss"} {
      set uncertainty [expr {$period + $latency - $margin - $required}]
      set delay [expr {$period - $margin - $uncertainty - $slack}]
    } else {
      set uncertainty [expr {$required - $latency - $margin}]
      set delay [expr {$slack + $margin + $uncertainty}]
    }
    dict set ::worst $corner $pair [list $slack [get_name $clock] $period $delay $margin $uncertainty \
      [get_full_name $start_pin] [get_full_name $end_pin]]
  }
}

set worst [dict create ss {} ff {}]
set path_limit 1000000
foreach name [dict keys $group_cells] {
  set cells [dict get $group_cells $name]
  collect [find_timing_paths -corner ss -path_delay max -from $cells -group_path_count $path_limit] ss
  collect [find_timing_paths -corner ff -path_delay min -from $cells -group_path_count $path_limit] ff
  collect [find_timing_paths -corner ss -path_delay max -from $reference -to $cells -group_path_count $path_limit] ss
  collect [find_timing_paths -corner ff -path_delay min -from $reference -to $cells -group_path_count $path_limit] ff
}

# path file
set pairs [lsort -unique [concat [dict keys [dict get $worst ss]] [dict keys [dict get $worst ff]]]]
set output [open [setting PATH_FILE required] w]
puts $output "launch,capture,clock,period_ps,dmax_ps,setup_ps,setup_uncertainty_ps,dmin_ps,hold_ps,hold_uncertainty_ps,setup_from,setup_to,hold_from,hold_to"
foreach pair $pairs {
  lassign $pair launch capture
  if {$launch eq "ref" && $capture eq "ref"} {
    continue
  }
  set clock ""
  set setup_fields [list "" "" "" ""]
  set setup_pins [list "" ""]
  if {[dict exists $worst ss $pair]} {
    lassign [dict get $worst ss $pair] slack clock period delay margin uncertainty from to
    set setup_fields [list [picoseconds $period] [picoseconds $delay] [picoseconds $margin] [picoseconds $uncertainty]]
    set setup_pins [list $from $to]
  }
  set hold_fields [list "" "" ""]
  set hold_pins [list "" ""]
  if {[dict exists $worst ff $pair]} {
    lassign [dict get $worst ff $pair] slack hold_clock period delay margin uncertainty from to
    if {$clock eq ""} {
      set clock $hold_clock
    }
    set hold_fields [list [picoseconds $delay] [picoseconds $margin] [picoseconds $uncertainty]]
    set hold_pins [list $from $to]
  }
  set fields [list $launch $capture $clock]
  lappend fields {*}$setup_fields {*}$hold_fields {*}$setup_pins {*}$hold_pins
  puts $output [join $fields ,]
}
close $output
puts "wrote [llength $pairs] group pairs to $::env(PATH_FILE)"
