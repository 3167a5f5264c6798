# Planted faults for the clock report, over the function constraints.

source constraints/waxwing_cmp_func.sdc

# fault: insertion
# The clock arrives 5 ns late at the port.
set_clock_latency -source 5000 [get_clocks clk]

# fault: skew
# Every cell of lane 2 is twice as slow on the late side, so its tree
# arrives a whole lane insertion after the other lanes.
set_timing_derate -late 2.0 -cell_delay [get_cells u_lane2/*]
