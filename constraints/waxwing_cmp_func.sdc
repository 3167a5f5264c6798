# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# MODE
# Function: the scan flops take their D input and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# PIXEL STREAMS
set stream_in [get_ports {s*_axis_tdata[*] s*_axis_tvalid s*_axis_tlast s*_axis_tuser[*]}]
set_input_delay {*}$main -max 350 $stream_in
set_input_delay {*}$main -min 0 $stream_in
set_output_delay {*}$main -max 350 [get_ports s*_axis_tready]
set_output_delay {*}$main -min 0 [get_ports s*_axis_tready]

# OUTPUT STREAM
set_input_delay {*}$main -max 420 [get_ports m_axis_tready]
set_input_delay {*}$main -min 0 [get_ports m_axis_tready]
set_output_delay {*}$main -max 420 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$main -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

# CONFIGURATION RING
set_input_delay {*}$ring -max 1800 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 1800 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN
# Chain 3 of each lane shifts on ring_clk, every other chain on clk.
set main_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[16]}]
set main_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[12] scan_out[13] scan_out[14] scan_out[16]}]
set ring_in [get_ports {scan_in[3] scan_in[7] scan_in[11] scan_in[15]}]
set ring_out [get_ports {scan_out[3] scan_out[7] scan_out[11] scan_out[15]}]
set_input_delay {*}$main -max 400 $main_in
set_input_delay {*}$main -min 0 $main_in
set_output_delay {*}$main -max 400 $main_out
set_output_delay {*}$main -min 0 $main_out
set_input_delay {*}$ring -max 400 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 400 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# RESETS
# Both resets are asynchronous at the pins and enter two-flop
# synchronizers. One clk period bounds the wire to the first stage.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n] -to [get_pins u_reset.u_sync.meta/D]
# Asynchronous input: no hold relation to clk exists at the pin.
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset.u_sync.meta/D]
# The ring reset is bounded as the main reset.
set_max_delay -ignore_clock_latency 941 -from [get_ports ring_rst_n] -to [get_pins u_ring_reset.u_sync.meta/D]
# Asynchronous input: no hold relation to ring_clk exists at the pin.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_ring_reset.u_sync.meta/D]
