name,figure,value
cmp_lane,bench_cycles,3591
cmp_lane,bench_input_stall_cycles,0
cmp_lane,bench_pixels_per_cycle,32
cmp_lane,cell_area_um2,8087.73
cmp_lane,core_area_um2,18400.2
cmp_lane,die_area_um2,18931.1
cmp_lane,excepted_endpoints,2940
cmp_lane,exceptions,18
cmp_lane,hold_slack_ns,0.00401
cmp_lane,max_delays_ns,0.941
cmp_lane,period_ns,0.941
cmp_lane,power_mw,41.5288
cmp_lane,setup_slack_ns,-0.01062
cmp_lane,synth_cells,53555
cmp_lane,timed_endpoints,38200
cmp_lane,wire_length_um,314382
