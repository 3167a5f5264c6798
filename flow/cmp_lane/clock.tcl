source flow/cmp_lane/setup.tcl
source flow/cmp_lane/corners.tcl
open_stage 4_place
set_dont_use $dont_use
limit_clock_slew

# CLOCK WIRES
# The tree is estimated on M5, where it is routed, rather than on the
# kit's default clock wire (51 ohm/um against 19 on M5).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder would give the RAMs a macro tree of their own, balanced
# apart from the flops. Their clock pins leave the clock net here and join
# the leaf net of the nearest flop on that same net once the tree is built.
set block [ord::get_db_block]
set ram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set flops {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[is_flop [$iterm getInst]]} {
      lappend flops [$iterm getInst]
    }
  }
  dict set ram_clocks [$inst getName] $flops
  $pin disconnect
}

# TREE
# With the fast corner loaded the tree builder finds no layout for its
# dummy load cell (CTS-0118), so leaves are balanced without dummy loads.
# Its wire segments are sized to the clock slew limit rather than to the
# Liberty's 320 ps. Levels are balanced across the clock gates, because a
# gated subtree added two levels below its gate, and the active tables
# behind them launched 41 ps after the requantizer captured (signoff-2,
# the worst setup path).
configure_cts_characterization -max_slew $clock_slew_limit
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

foreach {name flops} $ram_clocks {
  set ram [$block findInst $name]
  set pin [$ram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach flop $flops {
    lassign [[pin_of $flop CLK] getAvgXY] found fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no flop shares the clock of $name"
  }
  $pin connect [[pin_of $nearest CLK] getNet]
  puts "clock of $name joins the leaf of [$nearest getName]"
}

# ACTIVE TABLE GATES
# The tree builder pads each clock gate's branch to its estimate of the
# latency below the gate. Twelve of the sixteen active-table gates sat
# behind one more delay buffer than the other four (delaybuf_5_clk), and
# after the ECO of run eco-9 their registers were clocked 332 to 341 ps at
# SS, against 299 to 321 ps for the other four and 313 ps on average for
# the requantizer registers that they feed. Every failing setup path of
# eco-9 started at one of the twelve. A delay buffer of the builder (it
# names them delaybuf_*) that some active-table gates pass and others do
# not, and below which there is no other sink, is taken out, and its loads
# move to its input.
proc clock_drivers_above {inst pin} {
  set drivers {}
  set net [[$inst findITerm $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return $drivers
    }
    lappend drivers $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc sinks_below {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      lappend sinks {*}[sinks_below $load]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

set active_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match {u_config.g_active*} [$inst getName]]} {
    lappend active_gates $inst
  }
}
set passes {}
foreach gate $active_gates {
  foreach driver [clock_drivers_above $gate CLK] {
    if {[string match delaybuf* [$driver getName]]} {
      dict incr passes [$driver getName]
    }
  }
}
dict for {name count} $passes {
  if {$count == [llength $active_gates]} continue
  set delay [$block findInst $name]
  set others 0
  foreach sink [sinks_below $delay] {
    if {$sink ni $active_gates} {
      incr others
    }
  }
  if {$others} continue
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  puts "clock delay buffer $name taken out above $count of [llength $active_gates] active-table gates"
}

# LEAF BUFFERS
# In the gated subtrees the tree builder leaves some leaf buffers at the
# branch points of its H-tree, up to 45 um from the few registers that
# they drive. In run eco-3 80 leaves stood over 10 um from their sinks,
# and the longest such wire gave 94 ps of clock slew at TT. Each leaf is
# moved to the centre of its sinks here, and legalization follows below.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set leaf [llength $sinks]
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] in $clock_buffers} {
      set leaf 0
    }
  }
  if {!$leaf} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [$output getAvgXY] found x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > $leaf_distance * $dbu} {
    set master [$inst getMaster]
    $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
    incr moved
  }
}
puts "clock leaf buffers moved to the centre of their sinks: $moved"

# PROPAGATED CLOCKS
# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_constraints
limit_clock_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ORDER
# Global placement cut and ordered the chains before the tree existed, so
# consecutive flops often sat on different leaves, and 2,530 of the 3,902
# hold buffers of run eco-4 ended on scan inputs. The chains are ordered
# again here along the built tree, ahead of the first hold repair. The
# hold goal is the repair margin and 10 ps for the drift to extraction
# (worst FF hold went from +2.0 ps after the tree to -15.1 ps after route
# in runs cts-4 and route-5). The step limit keeps the extra load on a
# functional output to about 4 fF.
source flow/scan_order.tcl
set scan_repair_margin 10.0    ;# ps, as in the hold repair below
set scan_hold_goal 20.0        ;# ps
set scan_hold_weight 2.0       ;# um per ps under the goal
set scan_step_limit 20.0       ;# um
set scan_length_weight 4.0     ;# um per um over the limit
report_chain_cells 5_cts_placed $scan_chains
set scan_orders [order_scan_chains $scan_chains]
estimate_parasitics -placement
report_scan_steps $scan_orders func
set sdc_files {constraints/cmp_lane_shift.sdc}
read_constraints
set_propagated_clock [all_clocks]
report_scan_steps $scan_orders shift
set sdc_files {constraints/cmp_lane_func.sdc}
read_constraints
limit_clock_slew
set_propagated_clock [all_clocks]

# TIMING REPAIR
# The fast corner needs hold margin at the SRAM inputs, and flat timing of
# the strip reads a block's hold a few picoseconds worse than the block alone.
repair_timing -setup
repair_timing -hold -hold_margin 10

# SHIFT HOLD
# Shift mode holds scan_en at 1, which times paths that the function SDC
# turns off. Its SDC is read over the function one for a second hold
# repair, and the function constraints are read again afterwards.
set sdc_files {constraints/cmp_lane_shift.sdc}
read_constraints
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 10
set sdc_files {constraints/cmp_lane_func.sdc}
read_constraints
limit_clock_slew
set_propagated_clock [all_clocks]

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# REPORTS
report_stage_timing 5_cts
report_corners 5_cts
report_clock_tree 5_cts
report_hold_buffers 5_cts
report_chain_cells 5_cts $scan_chains

save_stage 5_cts
