source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

set block waxwing_cmp
set block_dir $::env(BLOCK_DIR)
set lane_views $::env(LANE_VIEWS)
set block_views(cmp_lane) [dict create lef $lane_views/cmp_lane.lef ss $lane_views/cmp_lane_ss.lib]
set macros {fakeram7_128x64 fakeregfile_128x64 cmp_lane}
set corners {ss}
set sdc_files {constraints/waxwing_cmp_func.sdc}

# FLOORPLAN
# Strip from west to east: lane 0, lane 1, top region, lane 2, lane 3,
# with channels between them. Bands above and below the lanes hold the
# top's port buffers and repeaters.
set channel 8.208
set top_region_width 112.32
set band 4.32
set margin_x 0.864
set margin_y 1.08
set top_layer M7

# Each FIFO is two facing pairs of register files, stacked, with its pins
# toward the channel inside the pair.
set fifo_channel 4.32
set fifo_row_gap 2.16
set fifo_gap 4.32
set ram_halo 1.08

# PINS
set pin_layer_vertical M7
set pin_layer_horizontal M6
set south_pin_span 100.0

# SCAN
set scan_chains {16 clk}
