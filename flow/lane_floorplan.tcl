# outline
# sized for the routed cell area that the utilization check counts, taps and end caps included
# each count is rounded before its ceiling, since the quotient of an exact multiple can land just above it
proc steps {length step} {
  return [expr {int(ceil(round($length / $step * 1e6) / 1e6))}]
}
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set outline [expr {$routed_cell_area / $utilization}]
set height [expr {[steps [expr {sqrt($outline / $aspect)}] $row_height] * $row_height}]
set width [expr {[steps [expr {$outline / $height}] $site_width] * $site_width}]
lassign $core_margin margin_x margin_y
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
puts [format "outline %.3f x %.3f um, %.1f um2 for %.1f um2 of routed cells" \
  $width $height [expr {$width * $height}] $routed_cell_area]
source $platform/openRoad/make_tracks.tcl

# pins
# an M6 slot that falls on a supply strap moves to M4, because the straps run out to the edges
proc strap_clear {y} {
  global strap_pitch m6_strap core_margin
  lassign $m6_strap strap_width strap_spacing strap_offset
  set band [expr {2 * $strap_width + $strap_spacing}]
  set position [expr {fmod($y - [lindex $core_margin 1] - $strap_offset, $strap_pitch)}]
  if {$position < 0} {
    set position [expr {$position + $strap_pitch}]
  }
  return [expr {$position > $band + 0.1 && $position < $strap_pitch - 0.1}]
}

proc spread {first second} {
  set keyed {}
  foreach names [list $first $second] {
    set count [llength $names]
    set index 0
    foreach name $names {
      lappend keyed [list [expr {($index + 0.5) / $count}] $name]
      incr index
    }
  }
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

proc place_edge {edge names} {
  global width height pin_layers
  set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
  set length 0.3
  set x [expr {$edge eq "west" ? $length / 2 : $width - $length / 2}]
  set count [llength $names]
  set margin 1.0
  set step [expr {($height - 2 * $margin) / $count}]
  set index 0
  foreach name $names {
    set y [expr {$margin + ($index + 0.5) * $step}]
    set layer [lindex $pin_layers [expr {$index % 2}]]
    if {$layer eq "M6" && ![strap_clear $y]} {
      set layer M4
    }
    lassign [dict get $tracks $layer] offset pitch thickness
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $length $thickness] -force_to_die_boundary
    incr index
  }
}

set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side east
  foreach pattern $west_ports {
    if {[regexp $pattern $name]} {
      set side west
    }
  }
  if {[regexp {_clk$} $name]} {
    set group clocks
  } elseif {[regexp {^acq_(in|out)\[} $name]} {
    set group pass
  } else {
    set group other
  }
  dict lappend sides $side $group $name
}
foreach side {west east} {
  set groups [dict create clocks {} pass {} other {}]
  foreach {group name} [dict get $sides $side] {
    dict lappend groups $group $name
  }
  set names [spread [lsort -dictionary [dict get $groups other]] [lsort -dictionary [dict get $groups pass]]]
  set middle [expr {[llength $names] / 2}]
  place_edge $side [linsert $names $middle {*}[lsort [dict get $groups clocks]]]
}

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L


write_db $build/floorplan.odb
