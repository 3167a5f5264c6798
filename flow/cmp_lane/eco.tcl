source flow/cmp_lane/setup.tcl
source flow/cmp_lane/corners.tcl
source flow/eco_route.tcl
source flow/scan_order.tcl
set ::clock_tree_built 1
open_stage 7_route
limit_clock_slew
set_propagated_clock [all_clocks]
set_dont_use $dont_use
foreach corner $corners {
  read_spef -corner $corner $block_dir/7_route.spef
}
report_corners 8_eco_before

# NOTHING TO REPAIR
# A clean routed lane passes through unchanged, because the router would
# otherwise spend its pin access and first pass on it again.
set setup [sta::worst_slack_scene [sta::find_scene ss] max]
set hold [sta::worst_slack_scene [sta::find_scene ff] min]
set markers [regexp -all -line {^violation type} [read_text $block_dir/7_route.drc.rpt]]
if {$setup >= 0 && $hold >= 0 && !$markers} {
  puts "eco: setup and hold met and no routing violations, nothing to repair"
  save_stage 8_eco
  file copy -force $block_dir/7_route.spef $block_dir/8_eco.spef
  file copy -force $block_dir/7_route.drc.rpt $block_dir/8_eco.drc.rpt
  report_stage_timing 8_eco
  report_corners 8_eco
  report_clock_tree 8_eco
  exit
}

# CELLS BEFORE REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Only the cells that repair adds or resizes may move. The rest are locked
# for the legalization and set back to placed afterwards.
# The resizer rebuffers along global routes, and on this lane it stopped
# on one net whose routes it could not follow (RSZ-0074, routes to one of
# its three pins), also after a fresh global route. Setup repair then goes
# on without rebuffering, by sizing and pin swaps.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.1
remove_fillers
global_route -start_incremental

# SRAM CLOCK LEAVES
# The clock stage joins each SRAM's clock pin to the leaf of its nearest
# flop. In run route-5 one such leaf ran from four requantizer flops round
# an SRAM to u_store.rd_data[127], whose clock slew read 62.2 ps at TT
# against 60. An SRAM on a leaf with a clock pin over the limit at TT gets
# a buffer of its own beside its clock pin, fed from the leaf buffer's
# input, so it keeps about the leaf's latency and the leaf only its flops.
proc worst_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no slew read at [get_full_name $pin] at $corner: $text"
  }
  return [expr {max($rise, $fall)}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set leaf [$clock_pin getNet]
  set worst 0.0
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set worst [expr {max($worst, [worst_slew [sta::find_pin $name] tt])}]
  }
  if {$worst <= $clock_slew_limit} continue
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    error "the clock leaf of [$inst getName] has no buffer to feed a new one from"
  }
  set parent [[$driver findITerm A] getNet]
  set net [odb::dbNet_create $block [$leaf getName]_ram]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $ram_buffer [$driver getName]_ram]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  set box [$inst getBBox]
  lassign [$clock_pin getAvgXY] found x y
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $ram_halo * $dbu - [$ram_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + $ram_halo * $dbu}]
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: %s had %.1f ps of clock slew at TT on its leaf, now on %s" [$inst getName] $worst [$buffer getName]]
}
# Slew is repaired with the top's 10% margin, because extraction read one
# clock gate's enable 7.6 ps over the limit where the flow had it under
# (signoff-2).
repair_design -slew_margin 10
# The lane is routed again from its guides below, and the new routes read
# the repaired paths worse than the extraction that repair works on: on
# the requantizer's segment compare by 16.1 ps in eco-6 (+3.5 to -12.6 ps)
# and by 12.6 ps in eco-7 (+3.6 to -9.0 ps), and hold at FF by 4.3 ps in
# eco-7 (+5.0 to +0.7 ps). The margins cover that drift.
if {[catch {repair_timing -setup -setup_margin 15} message]} {
  puts "eco: setup repair stopped ($message), repeated without rebuffering"
  repair_timing -setup -setup_margin 15 -skip_buffering
}
repair_timing -hold -hold_margin 8
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# NETS TO REROUTE
# Every signal net is routed again from its guides, the clock nets too.
# In run eco-2 the ECO kept the wires of untouched nets and destroyed those
# on new, resized or moved cells and on their row neighbours; the router
# then reworked the whole lane anyway (12 minutes an iteration) and stopped
# in its third iteration on DRT-1231 at pins the ECO had not touched, a new
# one in each of five attempts. A route from the guides alone is the one
# that run route-4 finished clean.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  incr changed_cells $changed
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed_cells cells new, resized or moved; wires of $destroyed nets destroyed"
global_route -end_incremental

# DETAILED ROUTE AND FILL
eco_detailed_route -output_drc $block_dir/8_eco.drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

save_stage 8_eco

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $block_dir/8_eco.spef
foreach corner $corners {
  read_spef -corner $corner $block_dir/8_eco.spef
}
report_stage_timing 8_eco
report_corners 8_eco
report_clock_tree 8_eco
report_hold_buffers 8_eco
report_chain_cells 8_eco $scan_chains

# ROUTING VIOLATIONS
# Markers left by the router do not stop the flow, because sign-off judges
# the routing and the GDS. Their count is printed for the run record.
set markers [regexp -all -line {^violation type} [read_text $block_dir/8_eco.drc.rpt]]
puts "8_eco: $markers routing violations, see $block_dir/8_eco.drc.rpt"
