source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

set block cmp_lane
set block_dir $::env(BLOCK_DIR)
set macros {fakeram7_128x64}
set corners {ss}
set sdc_files {constraints/cmp_lane_func.sdc}

# FLOORPLAN
# Die and core as derived in the floorplan notes, on a 0.432 um grid in x
# (sites and M5 tracks) and a 2.16 um grid in y (rows and M4 tracks). The
# core is one grid step wider than 52% of the placed cells asked for,
# because the tree, hold repair and the ECO left the routed lane at 52.03%
# (run eco-3).
set die_area {0 0 137.376 138.24}
set core_area {0.864 1.08 136.512 137.16}
set utilization_target 52
set top_layer M5

# SRAM cluster: two facing pairs, pins toward the channel between them.
set ram_origin {39.312 45.36}
set ram_channel 12.96
set ram_row_gap 2.16
set ram_halo 1.08

# PINS
set pin_layer_north M5
set pin_layer_east M4
set pin_layer_south M5
set ring_pin_span 16.0
set east_pin_span 34.56

# SCAN
set scan_chains {0 clk 1 clk 2 clk 3 ring_clk}
set scan_band_height 5.4

# PLACEMENT
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* *_SL}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# The specification's clock slew limit binds at TT. The tree is built and
# repaired to it at SS, which also covers TT and FF.
set clock_slew_limit 60.0      ;# ps
set leaf_distance 10.0         ;# um, leaf buffer to the centre of its sinks
