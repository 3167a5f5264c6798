source flow/waxwing_cmp/setup.tcl
set corners $timing_corners
set ::clock_tree_built 1
open_stage 5_cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# LAYERS
# The top routes signals on M2 to M7. The lanes block M1 to M5 only, so
# the buses of lanes 0 and 3 and the clock trunk cross lanes 1 and 2 on M6
# and M7. Clock nets stay on M4 and above, because the trunk took 64 um of
# M2 and M3 on its east half and reached lane 3 71 ps after lane 0.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# Congestion is allowed here so that the database and the map are kept
# for diagnosis. The stage fails afterwards if any overflow is left.
# No net is routed as timing-critical. With the default share of critical
# nets the router took the west trunk from M6 into 280 um of M7 jogs over
# lane 1 in a trial, lane 0's tap came 150 ps late and hold repair put in
# 1,778 buffers.
# Layers are assigned by resistance. Without it the router had laid the
# three band segments from scan_in[2] to lane 0 (118, 99 and 77 um) all
# on M2, at 46 ohm/um against 12 on M6; their repeaters took 284 ps at SS
# and the top missed setup there by 27.5 ps (run signoff-top-10). With it
# the same segments lie on M6 (run grt-top-10, on the same lane views).
set congestion $block_dir/6_grt.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose -critical_nets_percentage 0 \
  -resistance_aware

# TIMING REPAIR
# Wire delays from the global routes exceed the placement estimates, so
# setup and hold are repaired again, and the moved nets rerouted.
estimate_parasitics -global_routing
report_corners 6_grt_before_repair
global_route -start_incremental -critical_nets_percentage 0 -resistance_aware
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
repair_hold 10
detailed_placement
check_placement -verbose
global_connect
check_supplies
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

# REPORTS
estimate_parasitics -global_routing
report_stage_timing 6_grt
report_corners 6_grt
report_clock_insertion 6_grt

save_stage 6_grt

set overflow 0
if {[file exists $congestion]} {
  set overflow [regexp -all -line {^violation type} [read_text $congestion]]
}
puts "global route overflow: $overflow congested tiles"
if {$overflow} {
  error "global route left $overflow congested tiles, see $congestion"
}
