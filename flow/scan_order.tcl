# CLOCK TREE QUERIES
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net above a clock net: the input of its buffer, inverter or gate.
proc clock_parent_net {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$driver findITerm CLK] getNet]
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [[$driver findITerm A] getNet]
  }
  return ""
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# TREE OF THE SCAN FLOPS
# Each clock net is a node. A node holds the flops clocked from it and the
# nets of the buffers and gates that it drives. Arrivals are the earliest
# at FF, read from the built tree.
proc build_scan_tree {flops} {
  global scan_tree
  array unset scan_tree
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    lappend scan_tree(flops,$net) $flop
    set scan_tree(xy,$flop) [iterm_xy [$flop findITerm SI]]
    set scan_tree(arrival,$flop) [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
    while {![info exists scan_tree(parent,$net)]} {
      set parent [clock_parent_net $net]
      set scan_tree(parent,$net) $parent
      set driver [net_driver $net]
      if {$driver eq ""} {
        set scan_tree(arrival,$net) 0.0
      } else {
        set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
        set scan_tree(arrival,$net) [get_property [get_pins [$driver getName]/$output] arrival_min_rise]
      }
      if {$parent eq ""} {
        lappend scan_tree(roots) $net
        break
      }
      lappend scan_tree(children,$parent) $net
      set net $parent
    }
  }
  foreach root $scan_tree(roots) {
    set_depth $root 0
  }
}

proc set_depth {net depth} {
  global scan_tree
  set scan_tree(depth,$net) $depth
  if {[info exists scan_tree(children,$net)]} {
    foreach child $scan_tree(children,$net) {
      set_depth $child [expr {$depth + 1}]
    }
  }
}

proc common_net {a b} {
  global scan_tree
  while {$scan_tree(depth,$a) > $scan_tree(depth,$b)} {
    set a $scan_tree(parent,$a)
  }
  while {$scan_tree(depth,$b) > $scan_tree(depth,$a)} {
    set b $scan_tree(parent,$b)
  }
  while {$a ne $b} {
    set a $scan_tree(parent,$a)
    set b $scan_tree(parent,$b)
  }
  return $a
}

# ESTIMATED HOLD SLACK OF A STEP
# The launching flop's early arrival against the capturing flop's late
# one, which the derates make a fixed ratio of the early one, with the
# pessimism of the common path given back. The offset (clock to output,
# wire and hold time less the uncertainty) is fitted to the present
# chains' steps within one leaf.
set scan_late_ratio [expr {1.05 / 0.95}]

proc step_estimate {from to_arrival common} {
  global scan_tree scan_late_ratio scan_step_offset
  return [expr {$scan_tree(arrival,$from) - $scan_late_ratio * $to_arrival
    + ($scan_late_ratio - 1.0) * $scan_tree(arrival,$common) + $scan_step_offset}]
}

proc fit_step_offset {} {
  global scan_tree scan_late_ratio scan_step_offset
  set offsets {}
  foreach flop [array names scan_tree xy,*] {
    set flop [string range $flop 3 end]
    set driver [net_driver [[$flop findITerm SI] getNet]]
    if {$driver eq "" || ![info exists scan_tree(xy,$driver)]} continue
    set leaf [[$flop findITerm CLK] getNet]
    if {[[$driver findITerm CLK] getNet] ne $leaf} continue
    set paths [find_timing_paths -to [get_pins [$flop getName]/SI] -path_delay min -scenes ff]
    if {![llength $paths]} continue
    set slack [get_property [lindex $paths 0] slack]
    lappend offsets [expr {$slack - ($scan_tree(arrival,$driver) - $scan_late_ratio * $scan_tree(arrival,$flop)
      + ($scan_late_ratio - 1.0) * $scan_tree(arrival,$leaf))}]
  }
  if {[llength $offsets] < 100} {
    error "only [llength $offsets] scan steps within one leaf to fit the hold estimate"
  }
  set offsets [lsort -real $offsets]
  set scan_step_offset [lindex $offsets [expr {[llength $offsets] / 2}]]
  puts [format "scan order: hold estimate offset %.1f ps from %d steps within one leaf" $scan_step_offset [llength $offsets]]
}

# Flop count, centre, extent and mean arrival of each node's subtree,
# over the flops in members.
proc measure_subtree {net members} {
  global scan_tree subtree
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set sum_arrival 0.0
  set box {}
  set points {}
  if {[info exists scan_tree(flops,$net)]} {
    foreach flop $scan_tree(flops,$net) {
      if {![dict exists $members $flop]} continue
      lassign $scan_tree(xy,$flop) x y
      incr count
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set sum_arrival [expr {$sum_arrival + $scan_tree(arrival,$flop)}]
      set box [extend_box $box [list $x $y $x $y]]
    }
  }
  if {[info exists scan_tree(children,$net)]} {
    foreach child $scan_tree(children,$net) {
      measure_subtree $child $members
      lassign $subtree($child) child_count child_x child_y child_arrival child_box
      if {!$child_count} continue
      incr count $child_count
      set sum_x [expr {$sum_x + $child_count * $child_x}]
      set sum_y [expr {$sum_y + $child_count * $child_y}]
      set sum_arrival [expr {$sum_arrival + $child_count * $child_arrival}]
      set box [extend_box $box $child_box]
    }
  }
  if {$count} {
    set subtree($net) [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_arrival / $count}] $box]
  } else {
    set subtree($net) {0 0 0 0 {}}
  }
}

proc extend_box {box other} {
  if {![llength $box]} {
    return $other
  }
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
}

# A subtree is walked as a unit only when its flops hang together, each
# within the step limit of another. The gated subtrees of the active
# tables spread a few registers over the whole lane, and walking one of
# them at a time gave steps of up to 88 um on the outputs of registers
# that launch critical paths. Their parts join the items of the node
# above instead. Large subtrees of the free tree are taken as whole.
proc split_subtree {net members} {
  global subtree scan_step_limit scan_split_cache
  if {[info exists scan_split_cache($net)]} {
    return $scan_split_cache($net)
  }
  set count [lindex $subtree($net) 0]
  set split 0
  if {$count > 1 && $count <= 200} {
    set boxes [subtree_points $net $members]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set limit [expr {$scan_step_limit * $dbu}]
    set reached [list 0]
    set open [list 0]
    set left {}
    for {set index 1} {$index < $count} {incr index} {
      lappend left $index
    }
    while {[llength $open] && [llength $left]} {
      set box [lindex $boxes [lindex $open 0]]
      set open [lrange $open 1 end]
      set still {}
      foreach index $left {
        if {[box_gap $box [lindex $boxes $index]] <= $limit} {
          lappend open $index
        } else {
          lappend still $index
        }
      }
      set left $still
    }
    set split [expr {[llength $left] > 0}]
  }
  set scan_split_cache($net) $split
  return $split
}

proc subtree_points {net members} {
  global scan_tree
  set points {}
  if {[info exists scan_tree(flops,$net)]} {
    foreach flop $scan_tree(flops,$net) {
      if {[dict exists $members $flop]} {
        lassign $scan_tree(xy,$flop) x y
        lappend points [list $x $y $x $y]
      }
    }
  }
  if {[info exists scan_tree(children,$net)]} {
    foreach child $scan_tree(children,$net) {
      lappend points {*}[subtree_points $child $members]
    }
  }
  return $points
}

proc box_gap {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b u0 v0 u1 v1
  return [expr {max(0, max($u0 - $x1, $x0 - $u1)) + max(0, max($v0 - $y1, $y0 - $v1))}]
}

# Items below a node that hold member flops: {flop FLOP x y arrival} or
# {net NET x y arrival}.
proc node_items {net members} {
  global scan_tree subtree
  set items {}
  if {[info exists scan_tree(flops,$net)]} {
    foreach flop $scan_tree(flops,$net) {
      if {[dict exists $members $flop]} {
        lappend items [list flop $flop {*}$scan_tree(xy,$flop) $scan_tree(arrival,$flop)]
      }
    }
  }
  if {[info exists scan_tree(children,$net)]} {
    foreach child $scan_tree(children,$net) {
      lassign $subtree($child) count x y arrival
      if {!$count} continue
      if {[split_subtree $child $members]} {
        lappend items {*}[node_items $child $members]
      } else {
        lappend items [list net $child $x $y $arrival]
      }
    }
  }
  return $items
}

proc nearest_item {items point} {
  set best 0
  set best_distance ""
  set index 0
  foreach item $items {
    set d [distance [lrange $item 2 3] $point]
    if {$best_distance eq "" || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}

# Cost of a step from a flop to an item, in um: its length, with the
# estimated hold slack below the goal and the length over the step limit
# both charged.
proc step_cost {from item} {
  global scan_tree scan_hold_goal scan_hold_weight scan_step_limit scan_length_weight
  lassign $item kind object x y arrival
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length [expr {double([distance $scan_tree(xy,$from) [list $x $y]]) / $dbu}]
  set leaf [[$from findITerm CLK] getNet]
  if {$kind eq "flop"} {
    set common [common_net $leaf [[$object findITerm CLK] getNet]]
  } else {
    set common [common_net $leaf $object]
  }
  set slack [step_estimate $from $arrival $common]
  return [expr {$length + $scan_hold_weight * max(0.0, $scan_hold_goal - $slack)
    + $scan_length_weight * max(0.0, $length - $scan_step_limit)}]
}

proc cheapest_item {items from} {
  set best 0
  set best_cost ""
  set index 0
  foreach item $items {
    set cost [step_cost $from $item]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
    incr index
  }
  return $best
}

# ORDER BELOW A NODE
# The walk takes the cheapest item from the flop where the chain stands,
# finishes a subtree before the next one starts, and keeps for last the
# item nearest to where the chain goes on. Consecutive flops thus share
# the lowest clock net that the tree and the step limit allow.
proc order_node {net members from exit} {
  global scan_tree
  set items [node_items $net $members]
  if {![llength $items]} {
    return {}
  }
  set last {}
  set order {}
  set first 1
  while {[llength $items] || [llength $last]} {
    if {[llength $items]} {
      set index [cheapest_item $items $from]
      set item [lindex $items $index]
      set items [lreplace $items $index $index]
    } else {
      set item $last
      set last {}
    }
    if {$first && [llength $items]} {
      set index [nearest_item $items $exit]
      set last [lindex $items $index]
      set items [lreplace $items $index $index]
    }
    set first 0
    lassign $item kind object x y
    if {$kind eq "flop"} {
      lappend order $object
      set from $object
      continue
    }
    if {[llength $items]} {
      set next [lrange [lindex $items [nearest_item $items [list $x $y]]] 2 3]
    } elseif {[llength $last]} {
      set next [lrange $last 2 3]
    } else {
      set next $exit
    }
    set below [order_node $object $members $from $next]
    lappend order {*}$below
    set from [lindex $below end]
  }
  return $order
}

# West-to-east walk of a clock's tree, to cut it into chains.
proc tree_flops_west_to_east {net members} {
  global subtree
  set items [lsort -real -index 2 [node_items $net $members]]
  set order {}
  foreach item $items {
    lassign $item kind object
    if {$kind eq "flop"} {
      lappend order $object
    } else {
      lappend order {*}[tree_flops_west_to_east $object $members]
    }
  }
  return $order
}

# MOVES ON A CHAIN
# The walk can leave a few flops behind and fetch them later with a long
# step. Each step over the step limit, or with an estimated hold slack
# under the repair margin, is mended by moving the run of up to four
# flops that it leads to, either way round, between two nearby
# consecutive flops, wherever that lowers the chain's cost. The chain's
# first and last flops stay.
proc flop_step_cost {from to} {
  global scan_tree scan_hold_goal scan_hold_weight scan_step_limit scan_length_weight
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length [expr {double([distance $scan_tree(xy,$from) $scan_tree(xy,$to)]) / $dbu}]
  set common [common_net [[$from findITerm CLK] getNet] [[$to findITerm CLK] getNet]]
  set slack [step_estimate $from $scan_tree(arrival,$to) $common]
  return [expr {$length + $scan_hold_weight * max(0.0, $scan_hold_goal - $slack)
    + $scan_length_weight * max(0.0, $length - $scan_step_limit)}]
}

proc step_is_poor {from to} {
  global scan_tree scan_step_limit scan_repair_margin
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length [expr {double([distance $scan_tree(xy,$from) $scan_tree(xy,$to)]) / $dbu}]
  set common [common_net [[$from findITerm CLK] getNet] [[$to findITerm CLK] getNet]]
  return [expr {$length > $scan_step_limit || [step_estimate $from $scan_tree(arrival,$to) $common] < $scan_repair_margin}]
}

proc run_cost {run} {
  set cost 0.0
  foreach from [lrange $run 0 end-1] to [lrange $run 1 end] {
    set cost [expr {$cost + [flop_step_cost $from $to]}]
  }
  return $cost
}

proc improve_chain {order} {
  global scan_tree scan_step_limit
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell [expr {int($scan_step_limit * $dbu)}]
  set moves 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    set grid {}
    set index 0
    foreach flop $order {
      lassign $scan_tree(xy,$flop) x y
      dict lappend grid [list [expr {$x / $cell}] [expr {$y / $cell}]] $index
      incr index
    }
    set count [llength $order]
    for {set start 1} {$start < $count - 1} {incr start} {
      if {![step_is_poor [lindex $order $start-1] [lindex $order $start]]} continue
      set best_gain 0.0
      set best {}
      for {set length 1} {$length <= 4 && $start + $length < $count} {incr length} {
        set end [expr {$start + $length - 1}]
        set run [lrange $order $start $end]
        set before [lindex $order $start-1]
        set after [lindex $order $end+1]
        set removed [expr {[flop_step_cost $before [lindex $run 0]] + [run_cost $run]
          + [flop_step_cost [lindex $run end] $after] - [flop_step_cost $before $after]}]
        set reversed [lreverse $run]
        set costs [list [run_cost $run] [run_cost $reversed]]
        set places {}
        foreach flop [list [lindex $run 0] [lindex $run end]] {
          lassign $scan_tree(xy,$flop) x y
          set gx [expr {$x / $cell}]
          set gy [expr {$y / $cell}]
          foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
              set key [list [expr {$gx + $dx}] [expr {$gy + $dy}]]
              if {[dict exists $grid $key]} {
                foreach place [dict get $grid $key] {
                  lappend places $place [expr {$place - 1}]
                }
              }
            }
          }
        }
        foreach place [lsort -unique -integer $places] {
          if {$place < 0 || $place >= $count - 1} continue
          if {$place >= $start - 1 && $place <= $end} continue
          set left [lindex $order $place]
          set right [lindex $order $place+1]
          set open [flop_step_cost $left $right]
          foreach candidate [list $run $reversed] internal $costs {
            set added [expr {[flop_step_cost $left [lindex $candidate 0]] + $internal
              + [flop_step_cost [lindex $candidate end] $right] - $open}]
            set gain [expr {$removed - $added}]
            if {$gain > $best_gain + 0.5} {
              set best_gain $gain
              set best [list $start $end $place $candidate]
            }
          }
        }
      }
      if {![llength $best]} continue
      lassign $best first last place candidate
      set rest [lreplace $order $first $last]
      if {$place > $last} {
        set place [expr {$place - ($last - $first + 1)}]
      }
      set order [linsert $rest [expr {$place + 1}] {*}$candidate]
      incr moved
      incr moves
    }
    if {!$moved} break
  }
  puts "scan order: $moves runs moved"
  return $order
}

# CHAIN NETS
# Scan input net of a chain's first flop: the scan_in port's net, or the
# output of the buffer that placement put on the port.
proc chain_in_net {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

# Sink that the last flop drives toward scan_out: the port itself or the
# input of the port's buffer.
proc chain_out_sink {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set driver [net_driver [$bterm getNet]]
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    return [list iterm [$driver findITerm A]]
  }
  return [list bterm $bterm]
}

# Buffers that drive nothing once the scan inputs are cut away. The
# buffers of the scan_in ports stay.
proc remove_idle_buffers {keep} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} continue
      if {$net in $keep || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return $removed
}

# ORDER THE CHAINS AGAIN
# Chains keep their count, clock, length and ports. Each clock's flops are
# cut into its chains along a west-to-east walk of its tree. A chain starts
# at its flop nearest to scan_in, ends at its flop nearest to scan_out,
# and walks the tree in between.
proc order_scan_chains {chains} {
  global scan_tree subtree scan_split_cache
  set block [ord::get_db_block]
  set per_clock {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend per_clock [clock_port $inst] $inst
    }
  }
  build_scan_tree [concat {*}[dict values $per_clock]]
  fit_step_offset

  set chain_clocks {}
  foreach {chain clock} $chains {
    dict lappend chain_clocks $clock $chain
  }
  set orders {}
  dict for {clock numbers} $chain_clocks {
    set flops [dict get $per_clock $clock]
    set members {}
    foreach flop $flops {
      dict set members $flop 1
    }
    set root ""
    foreach net $scan_tree(roots) {
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $clock} {
        set root $net
      }
    }
    if {$root eq ""} {
      error "no clock tree root for $clock"
    }
    measure_subtree $root $members
    array unset scan_split_cache
    set walk [tree_flops_west_to_east $root $members]
    if {[llength $walk] != [llength $flops]} {
      error "the tree of $clock reaches [llength $walk] of [llength $flops] scan flops"
    }
    set count [llength $walk]
    set chain_count [llength $numbers]
    for {set position 0} {$position < $chain_count} {incr position} {
      set chain [lindex $numbers $position]
      set first [expr {$position * $count / $chain_count}]
      set last [expr {($position + 1) * $count / $chain_count - 1}]
      set chain_members {}
      foreach flop [lrange $walk $first $last] {
        dict set chain_members $flop 1
      }
      set in_xy [bterm_xy [$block findBTerm "scan_in\[$chain\]"]]
      set out_xy [bterm_xy [$block findBTerm "scan_out\[$chain\]"]]
      set head ""
      set tail ""
      dict for {flop one} $chain_members {
        set xy $scan_tree(xy,$flop)
        if {$head eq "" || [distance $xy $in_xy] < [distance $scan_tree(xy,$head) $in_xy]} {
          set head $flop
        }
      }
      dict unset chain_members $head
      dict for {flop one} $chain_members {
        set xy $scan_tree(xy,$flop)
        if {$tail eq "" || [distance $xy $out_xy] < [distance $scan_tree(xy,$tail) $out_xy]} {
          set tail $flop
        }
      }
      dict unset chain_members $tail
      measure_subtree $root $chain_members
      array unset scan_split_cache
      set middle [order_node $root $chain_members $head $scan_tree(xy,$tail)]
      set order [improve_chain [list $head {*}$middle $tail]]
      dict set orders $chain $order
    }
  }

  # Cut the old chains, then stitch the new ones.
  set ends {}
  foreach {chain clock} $chains {
    dict set ends $chain [list [chain_in_net $chain] [chain_out_sink $chain]]
  }
  dict for {chain ends_of_chain} $ends {
    lassign [lindex $ends_of_chain 1] kind sink
    $sink disconnect
  }
  dict for {clock flops} $per_clock {
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
  }
  set in_nets {}
  dict for {chain ends_of_chain} $ends {
    lappend in_nets [lindex $ends_of_chain 0]
  }
  set removed [remove_idle_buffers $in_nets]
  puts "scan order: $removed buffers on the old chains removed"
  dict for {chain order} $orders {
    lassign [dict get $ends $chain] net sink
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    lassign $sink kind object
    $object connect $net
  }
  return $orders
}

# STEP REPORT
# For each chain: flops, steps that change leaf or parent buffer, the
# longest step, the ends' distance to the scan pins, and the worst hold
# slack of its scan inputs at FF in the constraints now loaded. OpenSTA
# passes no clock through a gate whose test enable is held at 1, so in
# shift mode the gated flops' scan inputs are untimed here and are
# counted as such.
proc report_scan_steps {orders label} {
  set block [ord::get_db_block]
  set scene [sta::find_scene ff]
  dict for {chain order} $orders {
    set leaf_changes 0
    set parent_changes 0
    set longest 0
    set worst ""
    set under 0
    set previous ""
    set untimed 0
    foreach flop $order {
      set si [$flop findITerm SI]
      set paths [find_timing_paths -to [get_pins [$flop getName]/SI] -path_delay min -scenes ff]
      if {![llength $paths]} {
        incr untimed
      } else {
        set slack [expr {[get_property [lindex $paths 0] slack]}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < $::scan_repair_margin} {
          incr under
        }
      }
      if {$previous ne ""} {
        set leaf [[$flop findITerm CLK] getNet]
        set previous_leaf [[$previous findITerm CLK] getNet]
        if {$leaf ne $previous_leaf} {
          incr leaf_changes
          if {[clock_parent_net $leaf] ne [clock_parent_net $previous_leaf]} {
            incr parent_changes
          }
        }
        set step [distance [iterm_xy [$previous findITerm QN]] [iterm_xy $si]]
        if {$step > $longest} {
          set longest $step
        }
      }
      set previous $flop
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set head [distance [bterm_xy [$block findBTerm "scan_in\[$chain\]"]] [iterm_xy [[lindex $order 0] findITerm SI]]]
    set tail [distance [bterm_xy [$block findBTerm "scan_out\[$chain\]"]] [iterm_xy [[lindex $order end] findITerm QN]]]
    if {$worst eq ""} {
      error "no scan input of chain $chain is timed in $label"
    }
    puts [format "scan steps %s chain %s: %d flops, %d leaf changes, %d parent changes, longest step %.1f um, ends %.1f and %.1f um from the pins, FF hold worst %.1f ps, %d under %.0f ps, %d untimed" \
      $label $chain [llength $order] $leaf_changes $parent_changes [expr {double($longest) / $dbu}] \
      [expr {double($head) / $dbu}] [expr {double($tail) / $dbu}] $worst $under $::scan_repair_margin $untimed]
  }
}

# HOLD BUFFERS BY THE PIN THEY END ON
# OpenROAD names the buffers of hold repair hold<N>. A string of them is
# followed to the first pin that is not one of them.
proc hold_buffer_sink {inst} {
  while {1} {
    set net [[$inst findITerm Y] getNet]
    set next ""
    set sink ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^hold\d+$} [$load getName]]} {
        set next $load
      } elseif {$sink eq ""} {
        set sink $iterm
      }
    }
    if {$sink ne ""} {
      return $sink
    }
    if {$next eq ""} {
      return ""
    }
    set inst $next
  }
}

proc report_hold_buffers {stage} {
  set counts {scan_input 0 sram_data 0 logic 0 port 0}
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set sink [hold_buffer_sink $inst]
    if {$sink eq ""} {
      dict incr counts port
    } elseif {[[[$sink getInst] getMaster] isBlock]} {
      dict incr counts sram_data
    } elseif {[[$sink getMTerm] getName] eq "SI" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      dict incr counts scan_input
    } else {
      dict incr counts logic
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "hold buffers %s: %d (%.1f um2), %d on scan inputs, %d on SRAM data, %d on other logic, %d on ports" \
    $stage $total $area [dict get $counts scan_input] [dict get $counts sram_data] [dict get $counts logic] [dict get $counts port]]
}

# CELLS ON THE CHAIN NETS
# Buffers between a flop's output and the next scan input, split into
# hold buffers and other repair cells. The scan_in port buffers are not
# counted.
proc report_chain_cells {stage chains} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set hold_count 0
  set hold_area 0.0
  set other_count 0
  set other_area 0.0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [net_driver [[$inst findITerm SI] getNet]]
    while {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      if {[llength [[[$driver findITerm A] getNet] getBTerms]]} break
      set master [$driver getMaster]
      set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[regexp {^hold\d+$} [$driver getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $cell_area}]
      } else {
        incr other_count
        set other_area [expr {$other_area + $cell_area}]
      }
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
  }
  puts [format "chain cells %s: %d hold buffers (%.1f um2) and %d other cells (%.1f um2) between scan steps" \
    $stage $hold_count $hold_area $other_count $other_area]
}
