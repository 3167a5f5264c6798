source flow/cmp_lane/setup.tcl
open_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps that are also the block's supply pins, and
# an M4 and M5 ring. Full-width M4 straps are left out because they block
# the rails' via stacks to M5 in a band around each strap (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_ring -grid core -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072 0.072} -core_offsets {0.24 0.24}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.76 -offset 1.44 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# SRAMS
# The RAM's M4 supply pins are reached by the core's M5 straps over it.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo "$ram_halo $ram_halo $ram_halo $ram_halo"
add_pdn_connect -grid ram -layers {M4 M5}

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
