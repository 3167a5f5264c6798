# Top level, from the Waxwing-CMP specification.
kind = "block"
kit = "asap7"
cells = 22000                  # twice the top estimate of 11,000

[limits]
ir_drop_pct = 2.0              # top share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s*_axis_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained workload: every lane keeps pace, and the frame rate is met
# (4 Mpixel at 8 kHz over 1.0625 GHz is 31.6 pixels per cycle).
[[goal]]
figure = "bench_input_stall_cycles"
max = 0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 31.6

# Outline at RTL freeze: the strip that four lanes at 52% partition
# utilization, the top region and 8 um channels give (694.656 x 146.88 um),
# with room for one more lane row or site column.
[[goal]]
figure = "die_area_um2"
max = 102400

# Every other port, clocks and resets included, in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
