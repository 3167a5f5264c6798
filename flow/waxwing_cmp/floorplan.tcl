source flow/waxwing_cmp/setup.tcl

# NETLIST
read_kit_lefs $macros
read_kit_liberty $corners $macros
read_verilog $block_dir/synth.v
link_design $block
read_constraints

# DIE AND ROWS
# The strip's size follows from the lane abstract, the channels and the
# top region, on the same 0.432 um and 2.16 um grid as the lane.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set lane_master [[ord::get_db] findMaster cmp_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set core_width [snap [expr {4 * $lane_width + 4 * $channel + $top_region_width}] 0.432]
set core_height [snap [expr {$lane_height + 2 * $band}] 2.16]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks $top_layer

# LANES
# Lanes 0 and 1 are placed as drawn and lanes 2 and 3 mirrored, so every
# lane's east edge, where its lane word leaves, faces the top region.
set lane_y [expr {$margin_y + $band}]
set x $margin_x
set region_west [expr {$margin_x + 2 * ($lane_width + $channel)}]
set region_east [expr {$region_west + $top_region_width}]
set lane_slots [list \
  u_lane0 $margin_x R0 \
  u_lane1 [expr {$margin_x + $lane_width + $channel}] R0 \
  u_lane2 [expr {$region_east + $channel}] MY \
  u_lane3 [expr {$region_east + 2 * $channel + $lane_width}] MY]
foreach {name x orientation} $lane_slots {
  place_macro -macro_name $name -location [list $x $lane_y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# LANE FIFOS
# FIFOs 0 and 1 fill the west half of the top region from its west edge,
# FIFOs 2 and 3 the east half from its east edge. The merger and the output
# register keep the south centre.
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_width [expr {[$regfile getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]
set fifo_width [expr {2 * $regfile_width + $fifo_channel}]
set fifo_top [expr {$margin_y + $band + $lane_height}]
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
set upper_y [snap_down [expr {$fifo_top - $regfile_height - $ram_halo}] 2.16]
set lower_y [snap_down [expr {$upper_y - $fifo_row_gap - $regfile_height}] 2.16]

set fifo_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {^u_fifo(\d)} [$inst getName] -> fifo]} {
    error "register file [$inst getName] belongs to no lane FIFO"
  }
  dict lappend fifo_macros $fifo [$inst getName]
}
foreach fifo {0 1 2 3} {
  set names [lsort [dict get $fifo_macros $fifo]]
  if {[llength $names] != 4} {
    error "FIFO $fifo has [llength $names] register files"
  }
  if {$fifo < 2} {
    set west [expr {$region_west + $fifo_gap + $fifo * ($fifo_width + $fifo_gap)}]
  } else {
    set west [expr {$region_east - (4 - $fifo) * ($fifo_width + $fifo_gap)}]
  }
  set west [snap $west 0.432]
  set east [snap [expr {$west + $regfile_width + $fifo_channel}] 0.432]
  set slots [list $west $upper_y MY $east $upper_y R0 $west $lower_y MY $east $lower_y R0]
  foreach name $names {x y orientation} $slots {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
}
check_macros

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $ram_halo -halo_width_y $ram_halo

# PINS
# Each pixel stream enters the north edge straight above its lane's pin.
# The output stream, clock, main reset and scan sit at the south centre,
# the ring with its clock and reset on the west edge, its output on the
# east edge.
set block [ord::get_db_block]
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match s_axis_* $pin]} continue
    set port "s${lane}_[string range $pin 2 end]"
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $die_height] \
      -pin_size {0.032 0.256} -force_to_die_boundary
  }
}

set centre [expr {$die_width / 2}]
set south [concat [port_bits {m_axis_tdata m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser}] \
  [port_bits {clk rst_n scan_en}] [interleave [port_bits scan_in] [port_bits scan_out]]]
place_pin_row $south south $pin_layer_vertical [expr {$centre - $south_pin_span / 2}] [expr {$centre + $south_pin_span / 2}]

set middle [expr {$die_height / 2}]
set west [port_bits {ring_clk ring_rst_n ring_in_valid ring_in_data}]
place_pin_row $west west $pin_layer_horizontal [expr {$middle - 10}] [expr {$middle + 10}]
set east [port_bits {ring_out_valid ring_out_data}]
place_pin_row $east east $pin_layer_horizontal [expr {$middle - 10}] [expr {$middle + 10}]

# SCAN SWAP
set synchronizers [swap_scan_flops {rst_n ring_rst_n}]
foreach inst $synchronizers {
  puts "synchronizer stage left out of scan: [$inst getName]"
}

save_stage 1_floorplan
