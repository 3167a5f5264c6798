source flow/waxwing_cmp/setup.tcl
open_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH TRACKS
# pdngen snaps straps to tracks, so M8 and M9 get the kit's tracks here.
# Signal routing still stops at M7.
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# STRIP GRID
# Rails and M5 straps feed the top's own rows (top region, channels and
# bands). M6 and M7 straps stay off the lanes, which keeps those layers
# free for the outer lanes' buses. The M8 and M9 mesh covers the whole
# strip, and M9 carries the block's supply pins.
define_pdn_grid -name strip -voltage_domains CORE -pins M9
add_pdn_stripe -grid strip -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.44
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.2
add_pdn_stripe -grid strip -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset 2.0
# M8 runs across the whole strip, lanes included. A band of pairs at the
# lanes' middle sits where the drop analysis draws a lane's current on its
# M5 pins; pairs at the regular pitch fill the rest up to the core's edges.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_box [[[ord::get_db_block] findInst u_lane0] getBBox]
set core_box [[ord::get_db_block] getCoreArea]
set middle [expr {([$lane_box yMin] + [$lane_box yMax]) / 2.0 / $dbu}]
set band_pitch [expr {2 * ($m8_width + $m8_spacing)}]
set band_span [expr {$m8_band_pairs * $band_pitch - $m8_spacing}]
set band_low [expr {$middle - $band_span / 2.0}]
set below [expr {int(($band_low - [$core_box yMin] / double($dbu) - 0.3) / $m8_pitch)}]
set above [expr {int(([$core_box yMax] / double($dbu) - 0.3 - $band_low - $band_span) / $m8_pitch)}]
add_pdn_stripe -grid strip -layer M8 -width $m8_width -spacing $m8_spacing -pitch $band_pitch \
  -offset $band_low -number_of_straps $m8_band_pairs
add_pdn_stripe -grid strip -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$band_low + $band_span + $m8_pitch - 2 * $m8_width - $m8_spacing}] -number_of_straps $above
add_pdn_stripe -grid strip -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$band_low - $below * $m8_pitch}] -number_of_straps $below
add_pdn_stripe -grid strip -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
# Default V6 arrays break the cut spacing rule, V8 arrays the GDS check.
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid strip -layers {M7 M8}
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch $v8_cut_pitch

# LANES
# The mesh's M8 straps drop to the lanes' M5 supply pins through via
# stacks. M6 and M7 carry only the stacks' landing pads over a lane.
define_pdn_grid -name lanes -macro -cells cmp_lane -voltage_domains CORE -halo {0 0 0 0} -obstructions {M6 M7}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch $v6_cut_pitch

# REGISTER FILES
# The M5 straps cross each file and land on its M4 supply pins.
define_pdn_grid -name regfiles -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo "$ram_halo $ram_halo $ram_halo $ram_halo"
add_pdn_connect -grid regfiles -layers {M4 M5}

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
