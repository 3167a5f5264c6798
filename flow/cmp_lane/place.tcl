source flow/cmp_lane/setup.tcl
open_stage 3_global

# The scan enable is left free in the flow, so repair buffers its fan-out
# and times its paths. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
estimate_parasitics -placement

# PORT BUFFERS AND REPAIR
# Setup repair here uses RVT and LVT only. SLVT is left for the repair
# after the clock tree.
buffer_ports -inputs -outputs
repair_design
repair_timing -setup
global_connect
check_supplies

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# TIMING
estimate_parasitics -placement
report_stage_timing 4_place
check_unconstrained

save_stage 4_place
