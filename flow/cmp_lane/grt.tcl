source flow/cmp_lane/setup.tcl
source flow/cmp_lane/corners.tcl
source flow/scan_order.tcl
set ::clock_tree_built 1
open_stage 5_cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# LAYERS
# The lane routes on M2 to M5. M1 carries the cell pins and rails only.
# Half of M2 and 40% of M3 are held back for pin access, so that global
# route moves long wires up to M4 and M5. With 25% on every layer the
# detailed router met 20,962 violations in its first pass, mostly
# end-of-line markers on M2.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.1

# GLOBAL ROUTE
# Congestion is allowed here so that the database and the map are kept
# for diagnosis. The stage fails afterwards if any overflow is left.
set congestion $block_dir/6_grt.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# TIMING REPAIR
# Wire delays from the global routes exceed the placement estimates, so
# setup and hold are repaired again. The repaired lane is then routed again
# in full, because the incremental global route stopped on GRT-0229 (an
# edge usage of 65535) here.
estimate_parasitics -global_routing
report_corners 6_grt_before_repair
repair_design
# Setup is repaired with a margin, because detailed routing and extraction
# took it from -7.6 to -9.2 ps before (runs grt-1 and eco-3), and the
# ECO's repair can only size cells where the resizer cannot follow the
# routes (RSZ-0074).
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
check_supplies
global_route -congestion_report_file $congestion -allow_congestion

# REPORTS
estimate_parasitics -global_routing
report_stage_timing 6_grt
report_corners 6_grt
report_clock_tree 6_grt
report_hold_buffers 6_grt
report_chain_cells 6_grt $scan_chains

save_stage 6_grt

set overflow 0
if {[file exists $congestion]} {
  set overflow [regexp -all -line {^violation type} [read_text $congestion]]
}
if {$overflow} {
  error "global route left $overflow congested tiles, see $congestion"
}
