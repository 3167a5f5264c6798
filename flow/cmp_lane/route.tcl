source flow/cmp_lane/setup.tcl
source flow/cmp_lane/corners.tcl
set ::clock_tree_built 1
open_stage 6_grt
set_propagated_clock [all_clocks]

# SRAM PIN EDGES
# The SRAM abstract covers the whole macro with an M4 obstruction, its
# pins included, and its pins are 24 nm squares at one edge. The M5 track
# at x = 56.028 um lies 4 nm inside the edge of the SRAMs whose pins face
# east; a via from it down to M4 lands on the obstruction, and on a pin
# its enclosure reaches 3 nm past the pin's inner end. The router left one
# such short on net9460 in route and ECO of the release 1.1 attempt
# (sign-off's routing check: rules/Short/M4 at 56.007 82.812 um). M5 is
# therefore blocked over a strip of two M5 pitches inside each SRAM's pin
# edge, so its pins are reached on M4 from outside the macro only. On
# the same global route (run route-9) the detailed route ended with no
# violation, setup -13.6 ps at SS against -12.0 ps.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set edge_strip [expr {int(round(0.096 * $dbu))}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pin_x $x
    }
  }
  if {![llength $pin_x]} {
    error "[$inst getName] has no signal pin to find its pin edge"
  }
  set mid [expr {([$box xMin] + [$box xMax]) / 2}]
  set west [llength [lmap x $pin_x {expr {$x < $mid ? 1 : [continue]}}]]
  if {$west && $west != [llength $pin_x]} {
    error "[$inst getName] has signal pins on both sides"
  }
  if {$west} {
    set x1 [$box xMin]
    set x2 [expr {[$box xMin] + $edge_strip}]
  } else {
    set x1 [expr {[$box xMax] - $edge_strip}]
    set x2 [$box xMax]
  }
  odb::dbObstruction_create [ord::get_db_block] $m5 $x1 [$box yMin] $x2 [$box yMax]
  puts [format "route: M5 blocked over %s from x %.3f to %.3f um" [$inst getName] [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}]]
}

# DETAILED ROUTE
set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route -output_drc $block_dir/7_route.drc.rpt -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check can only
# come out empty. It is kept so that a rule set, once added, is read.
check_antennas -report_file $block_dir/7_route.antenna.rpt

# FILL
# Filler only, because decap cells placed after routing can break spacing
# to the wires above them. Each threshold flavor needs fillers of its own
# (DPL-0050 without them).
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

save_stage 7_route

# EXTRACTION
# The router's patches are dropped by extraction, so the database is
# written first. The SPEF is read back for each corner, because one read
# leaves the fast corner on the slow corner's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $block_dir/7_route.spef
foreach corner $corners {
  read_spef -corner $corner $block_dir/7_route.spef
}
report_stage_timing 7_route
report_corners 7_route
report_clock_tree 7_route

# ROUTING VIOLATIONS
# Markers left by the router do not stop the flow, because sign-off judges
# the routing and the GDS. Their count is printed for the run record.
set markers [regexp -all -line {^violation type} [read_text $block_dir/7_route.drc.rpt]]
puts "7_route: $markers routing violations, see $block_dir/7_route.drc.rpt"
