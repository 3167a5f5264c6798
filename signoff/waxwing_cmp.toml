include = "signoff/waxwing_cmp.limits.toml"
design = "designs/waxwing_cmp.json"

# The lane's views; until the lane is routed, CI points this at the views
# written from its placement.
[vars]
lane_views = "build/flow/cmp_lane/views"

[files]
synth = "build/flow/waxwing_cmp/synth.v"
odb = "build/flow/waxwing_cmp/6_final.odb"
gds = "build/flow/waxwing_cmp/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "cmp_lane"
lef = "$lane_views/cmp_lane.lef"
gds = "build/flow/cmp_lane/6_final.gds"
lib = { slow = "$lane_views/cmp_lane_ss.lib", typical = "$lane_views/cmp_lane_tt.lib", fast = "$lane_views/cmp_lane_ff.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/waxwing_cmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/waxwing_cmp_shift.sdc"]

# PORT BUDGETS
# The stream and ring budgets hold in shift as in function. Scan ports
# have the project's own budget.
[[timing.port]]
name = "s*_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops after the floorplan and its chain is stitched after global placement; the RTL ties scan_out[16] low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own clock"
