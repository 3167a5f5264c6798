# Planted fault for flat timing: the function constraints with 5 ns more
# setup and hold uncertainty on clk, so both checks must fail.
source constraints/waxwing_cmp_func.sdc
set_clock_uncertainty -setup 5030 [get_clocks clk]
set_clock_uncertainty -hold 5008 [get_clocks clk]
