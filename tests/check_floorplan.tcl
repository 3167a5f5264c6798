source flow/cmp_lane/setup.tcl
read_db [stage_file 4_place]
if {[info exists ::env(FLOORPLAN_EDITS)]} {
  source $::env(FLOORPLAN_EDITS)
}

set failures 0
proc fail {check message} {
  incr ::failures
  puts "FAIL $check: $message"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# UTILIZATION
# Cells, taps and macros over the core, as the placement check counts it.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% of %.0f um2" $utilization $core_area]
if {$utilization_target != 52} {
  fail utilization "the flow targets $utilization_target%, the partition target is 52%"
}
# The floorplan leaves 10% growth for the clock tree and hold repair, so
# the placed lane sits between 52% and about a tenth below it.
if {$utilization > 52 || $utilization < 46} {
  fail utilization [format "%.1f%% placed, outside 46%% to 52%%" $utilization]
}

# SRAMS
# Pins face the channel between the pairs, and no cell lies within the
# halo.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams $inst
  }
}
if {[llength $rams] != 4} {
  fail macro_count "[llength $rams] macros, the lane has four"
}
set left [lindex [lsort -integer [lmap inst $rams {[$inst getBBox] xMin}]] 0]
set right [lindex [lsort -integer [lmap inst $rams {[$inst getBBox] xMax}]] end]
set channel_x [expr {($left + $right) / 2}]
foreach inst $rams {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pins_east [expr {$orient in {MY R180}}]
  set channel_east [expr {abs([$box xMax] - $channel_x) < abs([$box xMin] - $channel_x)}]
  if {$orient ni {R0 MY} || $pins_east != $channel_east} {
    fail macro_orientation "[$inst getName] is $orient, its pins must face the channel"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail macro_orientation "[$inst getName] is not fixed"
  }
}

foreach inst $rams {
  foreach other $rams {
    if {$other eq $inst} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      fail macro_overlap "[$inst getName] overlaps [$other getName]"
    }
  }
}

set halo [expr {int(round($ram_halo * $dbu))}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach ram $rams {
    set keepout [$ram getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail keepout "[$inst getName] lies within the halo of [$ram getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail keepout "$intruders cells in all lie within a halo"
}

# PINS
# Edge and layer of every port, as the floorplan notes give them.
set die [$block getDieArea]
set pin_plan {
  s_axis_*        north M5
  ring_in_*       north M5
  ring_out_*      north M5
  ring_clk        north M5
  out_*           east  M4
  credit_return   east  M4
  sync_*          east  M4
  clk             east  M4
  rst_n           east  M4
  rst_early_n     east  M4
  ring_rst_n      east  M4
  scan_*          south M5
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set planned ""
  foreach {pattern edge layer} $pin_plan {
    if {[string match $pattern $name]} {
      set planned [list $edge $layer]
      break
    }
  }
  if {$planned eq ""} {
    fail pin_side "$name has no planned edge"
    continue
  }
  lassign $planned edge layer
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail pin_side "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set actual [expr {
    [$box yMax] == [$die yMax] ? "north" :
    [$box yMin] == [$die yMin] ? "south" :
    [$box xMax] == [$die xMax] ? "east" :
    [$box xMin] == [$die xMin] ? "west" : "inside"}]
  if {$actual ne $edge || [[$box getTechLayer] getName] ne $layer} {
    fail pin_side "$name is on the $actual edge on [[$box getTechLayer] getName], planned $edge on $layer"
    continue
  }

  # Ring pins at the centre of the north edge, the east group at mid-height.
  if {[string match ring_in_* $name] || [string match ring_out_* $name]} {
    if {abs((([$box xMin] + [$box xMax]) / 2) - $centre) > $ring_pin_span * $dbu / 2} {
      fail pin_side "$name is [format %.1f [um [expr {(([$box xMin] + [$box xMax]) / 2) - $centre}]]] um from the centre of the north edge"
    }
  }
  if {$edge eq "east" && abs((([$box yMin] + [$box yMax]) / 2) - $middle) > $east_pin_span * $dbu / 2} {
    fail pin_side "$name is [format %.1f [um [expr {(([$box yMin] + [$box yMax]) / 2) - $middle}]]] um from mid-height"
  }
}

# ROUTING LAYERS
# The lane routes on M1 to M5 and brings its supplies out on M5.
if {$top_layer ne "M5"} {
  fail routing_layer "the flow routes up to $top_layer, the lane is limited to M5"
}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {[string range $layer 1 end] > 5} {
    fail routing_layer "tracks are defined on $layer"
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne "M5"} {
    fail routing_layer "$net pins are on [lsort -unique $layers], planned M5"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through SI and QN, on one clock,
# and together they hold every scan flop once.
set scan_enable [[$block findBTerm scan_en] getNet]

# The next flop of a chain: its SI on the net, or behind buffers that
# placement added. The end: the net of the chain's scan_out port.
proc next_stage {net out_net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$net eq $out_net} {
    return end
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [next_stage [[pin_of $inst Y] getNet] $out_net]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The port behind a net, through buffers only.
proc buffered_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      return ""
    }
    set net [[pin_of $buffer A] getNet]
  }
}

set chain_flops {}
set off_enable {}
foreach {chain clock} $scan_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [next_stage $net $out_net]
    if {$next eq "end"} break
    if {$next eq ""} {
      fail scan_chain "chain $chain breaks after $length flops"
      break
    }
    if {[dict exists $chain_flops [$next getName]]} {
      fail scan_chain "chain $chain loops or joins another at [$next getName]"
      break
    }
    dict set chain_flops [$next getName] $chain
    if {[clock_port $next] ne $clock} {
      fail scan_chain "[$next getName] in chain $chain is clocked by [clock_port $next], not $clock"
    }
    if {[buffered_port [[pin_of $next SE] getNet]] ne "scan_en"} {
      lappend off_enable [$next getName]
    }
    set net [[pin_of $next QN] getNet]
    incr length
  }
  puts "scan chain $chain on $clock: $length flops"
}

if {[llength $off_enable]} {
  fail scan_chain "SE of [llength $off_enable] chain flops is not driven from scan_en, among them [lrange $off_enable 0 2]"
}

set synchronizers [synchronizer_flops {}]
set unchained {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chain_flops [$inst getName]]} {
    lappend unchained [$inst getName]
  }
  if {[string match DFFHQN* $master] && $inst ni $synchronizers} {
    lappend plain [$inst getName]
  }
}
if {[llength $unchained]} {
  fail scan_chain "[llength $unchained] scan flops are on no chain, among them [lrange $unchained 0 2]"
}
if {[llength $plain]} {
  fail scan_chain "[llength $plain] plain flops outside the synchronizers, among them [lrange $plain 0 2]"
}
foreach inst $synchronizers {
  if {[dict exists $chain_flops [$inst getName]]} {
    fail scan_chain "synchronizer stage [$inst getName] is on chain [dict get $chain_flops [$inst getName]]"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
