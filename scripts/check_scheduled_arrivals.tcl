# usage: the settings of check_clock_tree.tcl with SCHEDULE required, and TOLERANCE_PS (25)

set arrivals_only 1
source [file join [file dirname [info script]] check_clock_tree.tcl]

if {[dict size $offset] == 0} {
  fail_input "no scheduled sink in scope $scope"
}

set tolerance [setting TOLERANCE_PS 25]
set failures 0
set worst 0.0
foreach row $schedule_rows {
  lassign $row group target cells
  set group_worst 0.0
  foreach cell_name $cells {
    set relative [expr {[dict get $arrival $cell_name] - [reference_arrival $cell_name]}]
    set error [expr {$relative - $target}]
    if {abs($error) > abs($group_worst)} {
      set group_worst $error
    }
    if {abs($error) > $tolerance} {
      puts [format "miss: %s arrives at %+.1f ps against %+.1f ps" $cell_name $relative $target]
      incr failures
    }
  }
  puts [format "FIGURE %s_arrival_error_ps %.1f" $group $group_worst]
  set worst [expr {max($worst, abs($group_worst))}]
}
puts [format "FIGURE scheduled_arrival_error_max_ps %.1f" $worst]

if {$failures} {
  puts "FAIL scheduled arrivals, $failures sinks outside $tolerance ps"
  exit 1
}
puts "PASS scheduled arrivals"
