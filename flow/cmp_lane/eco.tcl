source flow/cmp_lane/setup.tcl
source flow/cmp_lane/corners.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
open_stage 7_route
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
if {[catch {repair_timing -setup} message]} {
  puts "eco: setup repair stopped ($message), repeated without rebuffering"
  repair_timing -setup -skip_buffering
}
repair_timing -hold -hold_margin 5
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

# ROUTING VIOLATIONS
# Markers left by the router do not stop the flow, because sign-off judges
# the routing and the GDS. Their count is printed for the run record.
set markers [regexp -all -line {^violation type} [read_text $block_dir/8_eco.drc.rpt]]
puts "8_eco: $markers routing violations, see $block_dir/8_eco.drc.rpt"
