source flow/cmp_lane/setup.tcl
open_stage 2_pdn

# The scan enable is left free in the flow, so repair buffers its fan-out
# and times its paths. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN STITCHING
stitch_scan_chains $scan_chains $scan_band_height
check_unconstrained
check_macros

save_stage 3_global
