source flow/cmp_lane/setup.tcl
set corners [list $::env(CORNER)]
open_stage 4_place
estimate_parasitics -placement

# ABSTRACT AND TIMING VIEW
# These views come from the placed lane, before the clock tree and routing,
# and serve only the early check of the top's synthesized netlist. Each corner has a
# session of its own, because with several corners loaded every view gets
# the slow corner's clock-to-output. The clock ports get an ideal driver
# here, because write_timing_model would otherwise count the SDC's port
# buffer into every arc.
set_drive 0 [get_ports {clk ring_clk}]
file mkdir $block_dir/views_place
write_timing_model -library_name cmp_lane_$::env(CORNER) $block_dir/views_place/cmp_lane_$::env(CORNER).lib
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/views_place/cmp_lane.lef
}
