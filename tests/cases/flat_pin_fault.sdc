# Planted faults for the lane pin check, over the function constraints.
# The test also removes the limit of one pin from a copy of the lane view.

source constraints/waxwing_cmp_func.sdc

# slow: u_lane2/s_axis_tdata[77]
# 300 fF on the top net into this pin slows its edge to about 2 ns.
set_load 300 [get_nets -of_objects [get_pins {u_lane2/s_axis_tdata[77]}]]

# no limit: ring_rst_n
