source flow/waxwing_cmp/setup.tcl
set corners $timing_corners
set ::clock_tree_built 1
open_stage 6_grt
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# Eight passes at most. In two runs the router came down to 21 and 45
# markers by the sixth pass and then held there through every later pass,
# at one or two minutes each, so the remaining markers are left to the
# sign-off DRC.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $block_dir/7_route.drc.rpt -verbose 1 -droute_end_iter 8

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
report_clock_insertion 7_route

# ROUTING VIOLATIONS
# Markers left by the router do not stop the flow, because sign-off judges
# the routing and the GDS. Their count is printed for the run record.
set markers [regexp -all -line {^violation type} [read_text $block_dir/7_route.drc.rpt]]
puts "7_route: $markers routing violations, see $block_dir/7_route.drc.rpt"
