source flow/waxwing_cmp/setup.tcl
set corners $timing_corners
set ::clock_tree_built 1
open_stage 7_balance
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
read_routed_parasitics $block_dir/7_balance.spef
report_corners 8_eco_before

# NOTHING TO REPAIR
# A routed top with the setup margin and without hold, slew, load or
# routing misses passes through unchanged, because a detailed route of
# even a few nets takes the router's whole first pass (20 minutes).
# The slacks are read in seconds and compared in picoseconds.
set setup [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
set hold [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]
set markers [regexp -all -line {^violation type} [read_text $block_dir/7_balance.drc.rpt]]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
if {$setup >= $setup_margin && $hold >= 0 && !$markers && !$slews && !$loads} {
  puts "eco: setup, hold, slew and load met and no routing violations, nothing to repair"
  save_stage 8_eco
  file copy -force $block_dir/7_balance.spef $block_dir/8_eco.spef
  file copy -force $block_dir/7_balance.drc.rpt $block_dir/8_eco.drc.rpt
  report_stage_timing 8_eco
  report_corners 8_eco
  report_clock_insertion 8_eco
  report_reset_paths 8_eco
  exit
}

# TIMING REPAIR
# Slew is repaired first, since five pins on long repair wires were over
# the limit after the tap balance. Hold is repaired in the function mode
# and then in shift mode, whose SDC times the scan paths that the
# function SDC turns off. Each round reroutes what it changed, saves the
# database and extracts it again.
proc eco_round {slew_margin margin} {
  set before [snapshot]
  remove_fillers
  global_route -start_incremental -critical_nets_percentage 0 -resistance_aware
  buffer_lane_pins $::lane_pin_reach
  # The weakest buffers are kept out of this repair. Twice a BUFx2 that
  # it inserted drove a net of 140 um across a lane, which the global
  # route had estimated within the limit and extraction read with 41 fF
  # and over 340 ps of slew (eco-top-7 and the release run).
  set_dont_use $::weak_buffers
  repair_design -slew_margin $slew_margin
  unset_dont_use $::weak_buffers
  # The resizer can stop on a net whose global routes it cannot follow
  # (RSZ-0074, seen on the lane). Setup repair then goes on without
  # rebuffering.
  if {[catch {repair_timing -setup -skip_buffer_removal -setup_margin $margin} message]} {
    puts "eco: setup repair stopped ($message), repeated without rebuffering"
    repair_timing -setup -skip_buffer_removal -setup_margin $margin -skip_buffering
  }
  repair_hold 5
  set ::sdc_files {constraints/waxwing_cmp_shift.sdc}
  read_constraints
  set_propagated_clock [all_clocks]
  repair_hold 5
  set ::sdc_files {constraints/waxwing_cmp_func.sdc}
  read_constraints
  set_propagated_clock [all_clocks]

  legalize_and_reroute $before 8_eco
  save_stage 8_eco
  extract_stage 8_eco
}

# The first round repairs slew with a small margin, since after this
# stage run signoff-top-3 read two pins up to 35 ps over the slew limit,
# and setup with the margin that covers flat timing (setup.tcl).
eco_round 10 $setup_margin

# A second round takes what the extracted database still misses, with a
# larger slew margin and no setup margin, so that it changes as little as
# it can. After the first round of eco-top-7, a net of 140 um across lane
# 1, driven by a BUFx2 that the round's own repair had inserted, read
# 342.8 ps of slew at SS against 320 ps once extracted.
set setup [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
set hold [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
if {$setup < 0 || $hold < 0 || $slews || $loads} {
  puts [format "eco: second round for setup %.1f ps, hold %.1f ps, %d slew and %d load misses" \
    $setup $hold $slews $loads]
  eco_round 20 0
}

# REPORTS
report_stage_timing 8_eco
report_corners 8_eco
report_clock_insertion 8_eco
report_reset_paths 8_eco
set markers [regexp -all -line {^violation type} [read_text $block_dir/8_eco.drc.rpt]]
puts "8_eco: $markers routing violations, see $block_dir/8_eco.drc.rpt"
