source flow/waxwing_cmp/setup.tcl
open_stage 2_pdn
set_dont_use $dont_use

# GLOBAL PLACEMENT
# The lanes and register files stay where the floorplan put them.
global_placement -timing_driven -routability_driven -density $place_density

# SCAN STITCHING
stitch_scan_chains $scan_chains $scan_band_height
check_top_constraints
check_macros

save_stage 3_global
