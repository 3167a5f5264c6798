include = "signoff/cmp_lane.limits.toml"
design = "designs/cmp_lane.json"

[files]
synth = "build/flow/cmp_lane/synth.v"
odb = "build/flow/cmp_lane/6_final.odb"
gds = "build/flow/cmp_lane/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# The lane is tested where it stands, so the bench also needs the top's FIFO macro.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cmp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmp_lane_shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets and the strip floorplan in the budget
# notes (Waxwing-CMP budgets, section Lane ports).
[[timing.port]]
name = "s_axis_*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sync_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "credit_return"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 2.0]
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
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config.request"]
reason = "commit request from the ring domain into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge"]
reason = "commit acknowledge from clk back into the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_input.sync_mode", "u_input.block_active", "u_config.tables_default"]
reason = "status bits 1 to 3, clk levels into the ring domain through a two-flop synchronizer each"

[[crossing]]
scheme = "qualified"
from = ["u_config.g_shadow*", "u_config.shadow_density*"]
reason = "shadow tables, frozen while the request is high and loaded into the active tables under the synchronized request"
