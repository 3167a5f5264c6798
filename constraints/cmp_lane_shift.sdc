# Times in ps, capacitances in fF.

# CLOCKS
# Both clocks shift at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# MODE
# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# PIXEL STREAM
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$main -max 380 $stream_in
set_input_delay {*}$main -min 0 $stream_in
set_output_delay {*}$main -max 380 [get_ports s_axis_tready]
set_output_delay {*}$main -min 0 [get_ports s_axis_tready]

# LANE WORD, CREDITS AND FRAME SYNCHRONIZATION
set from_top [get_ports {credit_return sync_go sync_drop}]
set to_top [get_ports {out_valid out_header out_data[*] sync_hold sync_frame[*]}]
set_input_delay {*}$main -max 400 $from_top
set_input_delay {*}$main -min 0 $from_top
set_output_delay {*}$main -max 400 $to_top
set_output_delay {*}$main -min 0 $to_top

# RESETS
# The top's last reset stage for this lane stands in the channel beside
# it, so the lane keeps most of the period for its own reset fan-out.
set resets [get_ports {rst_n rst_early_n}]
set_input_delay {*}$main -max 200 $resets
set_input_delay {*}$main -min 0 $resets

# CONFIGURATION RING
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out
set_input_delay {*}$ring -max 1000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# SCAN
set_input_delay {*}$main -max 3500 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$main -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$main -max 3500 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$main -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ring -max 3500 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 3500 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

# COMMIT HANDSHAKE
# The request and acknowledge are levels into two-flop synchronizers. The
# bound of one clk period keeps the first stage's settling time.
set_max_delay -ignore_clock_latency 941 -from [get_cells u_config.request] -to [get_pins u_config.u_request_sync.meta/D]
# Asynchronous crossing: hold is not defined between the ring and main clocks.
set_false_path -hold -from [get_cells u_config.request] -to [get_pins u_config.u_request_sync.meta/D]
# Acknowledge back into the ring domain, bounded as the request.
set_max_delay -ignore_clock_latency 941 -from [get_cells u_config.acknowledge] -to [get_pins u_config.u_acknowledge_sync.meta/D]
# Asynchronous crossing: hold is not defined between the main and ring clocks.
set_false_path -hold -from [get_cells u_config.acknowledge] -to [get_pins u_config.u_acknowledge_sync.meta/D]

# STATUS
# Status bits 1 to 3 are clk levels into a two-flop synchronizer each on
# ring_clk, bounded as the commit handshake.
set status [get_cells {u_input.sync_mode u_input.block_active u_config.tables_default}]
set status_sync [get_pins {u_config.u_waiting_sync.meta/D u_config.u_block_active_sync.meta/D u_config.u_tables_default_sync.meta/D}]
set_max_delay -ignore_clock_latency 941 -from $status -to $status_sync
# Asynchronous crossing: hold is not defined between the main and ring clocks.
set_false_path -hold -from $status -to $status_sync

# SHADOW TO ACTIVE TABLES
# The shadow is frozen from the request until the acknowledge falls, and
# the active tables load it only while the synchronized request is high,
# at least two clk cycles after the last shadow write. One clk period
# bounds the skew between bits of the copy.
set shadow [get_cells {u_config.g_shadow* u_config.shadow_density*}]
set active [get_cells {u_config.g_active* u_config.active_threshold*}]
set_max_delay -ignore_clock_latency 941 -from $shadow -to $active
# Qualified crossing: the shadow is stable when the active tables sample it.
set_false_path -hold -from $shadow -to $active
