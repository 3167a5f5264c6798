source flow/cmp_lane/setup.tcl

# NETLIST
read_kit_lefs $macros
read_kit_liberty $corners $macros
read_verilog $block_dir/synth.v
link_design $block
read_constraints

# ABC's fanout buffers are taken out here. Placement rebuffers from real
# distances.
remove_buffers

# DIE AND ROWS
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
make_kit_tracks $top_layer

# SRAMS
# The four RAMs, in name order, fill the north pair and then the south
# pair. In each pair the west RAM is mirrored, so both face the channel.
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend rams [$inst getName]
  }
}
set rams [lsort $rams]
if {[llength $rams] != 4} {
  error "expected four fakeram7_128x64, found [llength $rams]"
}

set ram_master [[ord::get_db] findMaster fakeram7_128x64]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
lassign $ram_origin x0 y0
set x1 [expr {$x0 + $ram_width + $ram_channel}]
set y1 [expr {$y0 + $ram_height + $ram_row_gap}]
set slots [list \
  [list $x0 $y1 MY] [list $x1 $y1 R0] \
  [list $x0 $y0 MY] [list $x1 $y0 R0]]
foreach name $rams slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
check_macros

# KEEP-OUTS AND TAPS
# Rows are cut one halo around each RAM. Taps every 25 um keep every cell
# within the kit's 30 um of a well tie.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $ram_halo -halo_width_y $ram_halo

# PINS
# North: the pixel stream over the lane's width, with the ring interleaved
# at the centre so mirrored copies chain in order. East: the lane word,
# credits, frame synchronization, clocks and resets at mid-height.
# South: scan.
set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[[ord::get_db_block] getDieArea] yMax] / double($dbu)}]
set centre [expr {$die_width / 2}]

set stream [port_bits {s_axis_tdata s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser}]
set half [expr {[llength $stream] / 2}]
set ring_west [expr {$centre - $ring_pin_span / 2}]
set ring_east [expr {$centre + $ring_pin_span / 2}]
place_pin_row [lrange $stream 0 [expr {$half - 1}]] north $pin_layer_north 1.0 [expr {$ring_west - 1.0}]
place_pin_row [lrange $stream $half end] north $pin_layer_north [expr {$ring_east + 1.0}] [expr {$die_width - 1.0}]
set ring [interleave [port_bits {ring_in_valid ring_in_data}] [port_bits {ring_out_valid ring_out_data}]]
place_pin_row [concat [port_bits ring_clk] $ring] north $pin_layer_north $ring_west $ring_east

set east [port_bits {out_valid out_header out_data credit_return sync_hold sync_frame sync_go sync_drop}]
set east_half [expr {[llength $east] / 2}]
set controls [port_bits {rst_early_n rst_n clk ring_rst_n}]
set east [concat [lrange $east 0 [expr {$east_half - 1}]] $controls [lrange $east $east_half end]]
set middle [expr {$die_height / 2}]
place_pin_row $east east $pin_layer_east [expr {$middle - $east_pin_span / 2}] [expr {$middle + $east_pin_span / 2}]

set scan [interleave [port_bits scan_in] [port_bits scan_out]]
place_pin_row [concat [port_bits scan_en] $scan] south $pin_layer_south [expr {$centre - 4.0}] [expr {$centre + 4.0}]

# SCAN SWAP
set synchronizers [swap_scan_flops {}]
foreach inst $synchronizers {
  puts "synchronizer stage left out of scan: [$inst getName]"
}

save_stage 1_floorplan
