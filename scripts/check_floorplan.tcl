source flow/common.tcl
source flow/$::env(LEVEL).tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# utilization
# the outline is sized for the routed cells, and the clock tree, hold buffers and repair of the first full build
# added about eight points after placement, so a placed design stands below its target by up to twelve
set cell_area 0.0
set partition_area 0.0
set cells {}
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq "saloum_lane"} {
    lappend partitions $inst
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set region [expr {double([$die dx]) * [$die dy] - $partition_area}]
set placed [expr {$cell_area / $region}]
puts [format "utilization %.3f, target %.2f" $placed $utilization]
if {$placed < $utilization - 0.12 || $placed > $utilization} {
  fail [format "utilization %.3f is outside %.2f to %.2f" $placed [expr {$utilization - 0.12}] $utilization]
}

# scan flops
set plain 0
set scan 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $name]} {
    incr plain
  }
}
puts "scan flops $scan, plain flops $plain"
if {$plain} {
  fail "$plain flops have no scan twin"
}

# pins
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $max_layer} {
          fail "$name has a pin on [[$box getTechLayer] getName], not on $max_layer"
        }
      }
    }
    continue
  }
  set side east
  foreach pattern $west_ports {
    if {[regexp $pattern $name]} {
      set side west
    }
  }
  set edge [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "$name has no pin"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        fail "$name is on $layer, not on $pin_layers"
      }
      if {[$box xMin] != $edge && [$box xMax] != $edge} {
        fail [format "%s is not on the %s edge (x %.3f um)" $name $side [expr {[$box xMin] / $dbu}]]
      }
      incr pin_count
    }
  }
}
puts "pins $pin_count"

# macros
# every macro is R0 with its signal pins on its west edge, and no cell sits inside its halo
foreach inst $macros {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$inst getOrient] ne "R0"} {
    fail "$name is [$inst getOrient], not R0"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box xMax] > [$master getWidth] / 2} {
      fail "$name/[$mterm getName] is not on the west edge"
    }
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set keep_x0 [expr {[$box xMin] - $halo}]
  set keep_y0 [expr {[$box yMin] - $halo}]
  set keep_x1 [expr {[$box xMax] + $halo}]
  set keep_y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $keep_x0 && [$cell_box xMin] < $keep_x1 && [$cell_box yMax] > $keep_y0 && [$cell_box yMin] < $keep_y1} {
      fail "[$cell getName] lies in the halo of $name"
      break
    }
  }
}
puts "macros [llength $macros], partitions [llength $partitions]"

# routing layers
# no strap or pin may use a layer above the level's own; signal routing is held to it by the router's layer range
# and judged by sign-off's routing check
set top_routing [[[$block getTech] findLayer $max_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getRoutingLevel] > $top_routing} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "$high shapes lie above $max_layer"
}

# chains
# a chain runs from scan_in[k] through SI and QN of each flop to scan_out[k]; buffers on the way (the port buffers
# and shift-mode hold buffers) are followed, and at the top a partition's scan_in[j] continues at its scan_out[j]
proc chain_step {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set buffers {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop [[$inst findITerm QN] getNet]]
        }
        if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          return [list partition [[$inst findITerm "scan_out\[$bit\]"] getNet]]
        }
        if {[string match BUF* [$master getName]] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend buffers $output
          }
        }
      }
    }
    set front $buffers
  }
  return {}
}

set stitched 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  if {[lindex [chain_step [$bterm getNet]] 0] eq "flop"} {
    incr stitched
  }
}
if {!$stitched} {
  puts "chains not stitched yet, not checked"
} else {
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set partitions_crossed 0
    set out [$block findBTerm "scan_out\[$index\]"]
    set ended 0
    # a chain that closes on itself is cut off by the length guard
    while {$net ne "NULL" && $length <= [llength $cells]} {
      if {$out ne "NULL" && [$out getNet] eq $net} {
        set ended 1
        break
      }
      lassign [chain_step $net] kind next
      if {$kind eq "flop"} {
        incr length
      } elseif {$kind eq "partition"} {
        incr partitions_crossed
      } else {
        # the last QN reaches scan_out through its buffers
        set front [list $net]
        for {set depth 0} {$depth < 16 && [llength $front] && !$ended} {incr depth} {
          set buffers {}
          foreach current $front {
            foreach iterm [$current getITerms] {
              set inst [$iterm getInst]
              if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
              set output [[$inst findITerm Y] getNet]
              if {$output eq "NULL"} continue
              if {$out ne "NULL" && $output eq [$out getNet]} {
                set ended 1
              }
              lappend buffers $output
            }
          }
          set front $buffers
        }
        break
      }
      set net $next
    }
    if {!$ended} {
      fail "chain $index does not end on scan_out\[$index\]"
    }
    if {$length + $partitions_crossed == 0} {
      fail "chain $index holds no flop"
    }
    puts "chain $index: $length flops[expr {$partitions_crossed ? ", $partitions_crossed partition chains" : ""}]"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
