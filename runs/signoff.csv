name,figure,value
cmp_lane,bench_cycles,3591
cmp_lane,bench_input_stall_cycles,0
cmp_lane,bench_pixels_per_cycle,32
cmp_lane,cell_area_um2,7908.18
cmp_lane,core_area_um2,18459
cmp_lane,die_area_um2,18990.9
cmp_lane,excepted_endpoints,2940
cmp_lane,exceptions,18
cmp_lane,hold_slack_ns,0.007282
cmp_lane,max_delays_ns,0.941
cmp_lane,period_ns,0.941
cmp_lane,power_mw,41.4113
cmp_lane,setup_slack_ns,0.002602
cmp_lane,synth_cells,54306
cmp_lane,timed_endpoints,38200
cmp_lane,wire_length_um,311417
waxwing_cmp,bench_cycles,3591
waxwing_cmp,bench_input_stall_cycles,0
waxwing_cmp,bench_pixels_per_cycle,32
waxwing_cmp,cell_area_um2,1730.02
waxwing_cmp,core_area_um2,100531
waxwing_cmp,die_area_um2,102285
waxwing_cmp,excepted_endpoints,8
waxwing_cmp,exceptions,10
waxwing_cmp,hold_slack_ns,0.000689
waxwing_cmp,max_delays_ns,0.941
waxwing_cmp,period_ns,0.941
waxwing_cmp,power_mw,317.838
waxwing_cmp,setup_slack_ns,0.02403
waxwing_cmp,synth_cells,7846
waxwing_cmp,timed_endpoints,16024
waxwing_cmp,wire_length_um,243195
