# Planted faults for the clock report, over the function constraints.

source constraints/waxwing_cmp_func.sdc

# fault: insertion
# The clock arrives 5 ns late at the port.
set_clock_latency -source 5000 [get_clocks clk]

# fault: skew
# Every cell of lane 2 is twice as slow on the late side, so its tree
# arrives a whole lane insertion after the other lanes.
set_timing_derate -late 2.0 -cell_delay [get_cells u_lane2/*]

# Lane 3's tap driver and its net are twice as slow on the late side, so
# lane 3 has the latest tap. The tap spread has no limit and is only
# reported. OpenSTA warns on a derate above 2.0, which the session rejects.
set tap_net [get_nets -of_objects [get_pins u_lane3/clk]]
set_timing_derate -late 2.0 -cell_delay [get_cells -of_objects [get_pins -of_objects $tap_net -filter "direction == output"]]
set_timing_derate -late 2.0 -net_delay $tap_net
