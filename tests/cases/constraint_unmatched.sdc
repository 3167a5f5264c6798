set_input_delay -clock clk -max 100 [get_ports s_axis_tdata_missing]
