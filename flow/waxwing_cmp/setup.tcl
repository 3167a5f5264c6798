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

# POWER GRID
# The cut pitches keep V6 and V8 arrays inside the kit's spacing rules.
set m5_pitch 5.76
set m6_pitch 8.64
set m7_pitch 10.8
set mesh_width 1.6
set mesh_spacing 2.0
set mesh_pitch 21.6
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# PLACEMENT
set place_density 0.60
set scan_band_height 5.4
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* *_SL}

# CHECKS
# OpenSTA lists a flop whose only arrival comes from an unclocked port as
# unconstrained, even where set_max_delay bounds it. The two reset
# synchronizers' first stages are such flops. An endpoint that check_setup
# lists therefore passes only when a max_delay path reaches it, and any
# other finding of check_setup stops the flow as before.
proc check_top_constraints {} {
  set report $::block_dir/check_setup.txt
  utl::redirectFileBegin $report
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  utl::redirectFileEnd
  set failed 0
  foreach line [split [read_text $report] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      set paths [find_timing_paths -to [get_pins $pin] -path_delay max]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] ne "INF"} {
        puts "bounded by set_max_delay only: $pin"
        continue
      }
    }
    puts $line
    incr failed
  }
  if {$failed} {
    error "check_setup is not clean, see $report"
  }
}

# STATIC DROP
# A lane's power is taken from report_power on the placed lane at SS with
# the default activity (79.2 mW, before its clock tree), rounded up.
set lane_power_mw 80
set supply_voltage 0.7
