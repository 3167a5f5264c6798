source flow/cmp_lane/setup.tcl
open_stage 3_global
set_dont_use $dont_use
estimate_parasitics -placement

# PORT BUFFERS AND REPAIR
# The scan enable is constant in both modes, so repair would leave its
# fan-out to 9,000 SE pins unbuffered. It is freed for the electrical
# repair alone, and timing repair sees it as sign-off does. Setup repair
# here uses RVT and LVT only. SLVT is left for the repair after the tree.
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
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
