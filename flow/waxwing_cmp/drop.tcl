source flow/waxwing_cmp/setup.tcl
open_stage 4_place
estimate_parasitics -placement

# LAYER RESISTANCE
# The kit gives M8 and M9 no resistance, which stops the analysis with
# PSM-0021. They get 0.401 ohm per square (10.0 ohm/um at the 0.04 um
# minimum width), the figure that the sign-off drop check uses for them.
# The extraction rules' values are 11% to 16% lower. M1 to M7 and the vias
# keep the kit's setRC.tcl figures, which are the sign-off's as well.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# MACRO POWER
# psm adds the power set here to a cell's own Liberty power, so each
# register file counts 3 mW over its Liberty figure (about 5.9 mW), as
# sign-off counts it. A lane counts the power given in the setup, because
# its timing view carries none.
set macro_power [dict create fakeregfile_128x64 3e-3 cmp_lane [expr {$lane_power_mw * 1e-3}]]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# STATIC DROP
# The block is fed over every M9 strap, as over its supply pins.
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $block_dir/4_place.$net.voltage.csv
}
