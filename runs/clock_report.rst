Clock report of release 1.0
===========================

The project's clock report (``make clock-report``) on the flat design of
the release 1.0 run (*Release runs*, runs rel2-top with rel2-lane): both
levels' final netlists and the stitched SPEF, ``func`` mode, at SS and at
FF. The limits bind at SS. Below is the report as the check printed it,
with its blank lines removed.

SS
--

::

    lane exceptions: 32 applied over 4 copies
    clk at ss, 36349 sinks, arrivals in ps
    lane          tap   first sink    last sink   spread    sinks
    u_lane0     227.6        466.7        543.1     76.4     8496
    u_lane1     230.0        468.9        545.2     76.3     8496
    u_lane2     225.8        464.7        541.0     76.3     8496
    u_lane3     230.6        469.5        545.8     76.3     8496
    tap spread 4.8, from u_lane2 at 225.8 to u_lane3 at 230.6
    level     flops flop      arrival  pin
    top        2333 earliest    482.3  u_fifo3.stage2_data[111]/CLK
    top        2333 latest      526.1  u_fifo1.write_row[2]/CLK
    u_lane0    8492 earliest    466.7  u_lane0/u_store.g_state[0].count[43]/CLK
    u_lane0    8492 latest      538.8  u_lane0/u_requant.out_code[57]/CLK
    u_lane1    8492 earliest    468.9  u_lane1/u_store.g_state[0].count[43]/CLK
    u_lane1    8492 latest      540.9  u_lane1/u_requant.out_code[57]/CLK
    u_lane2    8492 earliest    464.7  u_lane2/u_store.g_state[0].count[43]/CLK
    u_lane2    8492 latest      536.7  u_lane2/u_requant.out_code[57]/CLK
    u_lane3    8492 earliest    469.5  u_lane3/u_store.g_state[0].count[43]/CLK
    u_lane3    8492 latest      541.5  u_lane3/u_requant.out_code[57]/CLK
    SRAM clock pin                                            arrival
    u_fifo0.g_sram[0].u_sram.u_macro/rclk                       464.9
    u_fifo0.g_sram[0].u_sram.u_macro/wclk                       464.0
    u_fifo0.g_sram[1].u_sram.u_macro/rclk                       463.4
    u_fifo0.g_sram[1].u_sram.u_macro/wclk                       462.4
    u_fifo0.g_sram[2].u_sram.u_macro/rclk                       467.4
    u_fifo0.g_sram[2].u_sram.u_macro/wclk                       467.5
    u_fifo0.g_sram[3].u_sram.u_macro/rclk                       465.9
    u_fifo0.g_sram[3].u_sram.u_macro/wclk                       466.0
    u_fifo1.g_sram[0].u_sram.u_macro/rclk                       469.9
    u_fifo1.g_sram[0].u_sram.u_macro/wclk                       468.9
    u_fifo1.g_sram[1].u_sram.u_macro/rclk                       466.6
    u_fifo1.g_sram[1].u_sram.u_macro/wclk                       465.7
    u_fifo1.g_sram[2].u_sram.u_macro/rclk                       478.5
    u_fifo1.g_sram[2].u_sram.u_macro/wclk                       477.6
    u_fifo1.g_sram[3].u_sram.u_macro/rclk                       481.4
    u_fifo1.g_sram[3].u_sram.u_macro/wclk                       480.8
    u_fifo2.g_sram[0].u_sram.u_macro/rclk                       450.0
    u_fifo2.g_sram[0].u_sram.u_macro/wclk                       449.0
    u_fifo2.g_sram[1].u_sram.u_macro/rclk                       449.3
    u_fifo2.g_sram[1].u_sram.u_macro/wclk                       448.4
    u_fifo2.g_sram[2].u_sram.u_macro/rclk                       453.0
    u_fifo2.g_sram[2].u_sram.u_macro/wclk                       453.1
    u_fifo2.g_sram[3].u_sram.u_macro/rclk                       452.2
    u_fifo2.g_sram[3].u_sram.u_macro/wclk                       452.4
    u_fifo3.g_sram[0].u_sram.u_macro/rclk                       452.5
    u_fifo3.g_sram[0].u_sram.u_macro/wclk                       451.5
    u_fifo3.g_sram[1].u_sram.u_macro/rclk                       451.3
    u_fifo3.g_sram[1].u_sram.u_macro/wclk                       450.6
    u_fifo3.g_sram[2].u_sram.u_macro/rclk                       455.0
    u_fifo3.g_sram[2].u_sram.u_macro/wclk                       455.9
    u_fifo3.g_sram[3].u_sram.u_macro/rclk                       454.1
    u_fifo3.g_sram[3].u_sram.u_macro/wclk                       454.7
    u_lane0/u_store.g_side[0].u_ram0.u_macro/clk                537.9
    u_lane0/u_store.g_side[0].u_ram1.u_macro/clk                542.1
    u_lane0/u_store.g_side[1].u_ram0.u_macro/clk                543.1
    u_lane0/u_store.g_side[1].u_ram1.u_macro/clk                537.9
    u_lane1/u_store.g_side[0].u_ram0.u_macro/clk                540.0
    u_lane1/u_store.g_side[0].u_ram1.u_macro/clk                544.2
    u_lane1/u_store.g_side[1].u_ram0.u_macro/clk                545.2
    u_lane1/u_store.g_side[1].u_ram1.u_macro/clk                540.0
    u_lane2/u_store.g_side[0].u_ram0.u_macro/clk                535.8
    u_lane2/u_store.g_side[0].u_ram1.u_macro/clk                539.9
    u_lane2/u_store.g_side[1].u_ram0.u_macro/clk                541.0
    u_lane2/u_store.g_side[1].u_ram1.u_macro/clk                535.7
    u_lane3/u_store.g_side[0].u_ram0.u_macro/clk                540.6
    u_lane3/u_store.g_side[0].u_ram1.u_macro/clk                544.8
    u_lane3/u_store.g_side[1].u_ram0.u_macro/clk                545.8
    u_lane3/u_store.g_side[1].u_ram1.u_macro/clk                540.6
    earliest sink u_fifo2.g_sram[1].u_sram.u_macro/wclk 448.4
    latest sink u_lane3/u_store.g_side[1].u_ram0.u_macro/clk 545.8
    figure       measured      limit result
    skew             97.4     <= 100 pass
    insertion       545.8     <= 595 pass
    PASS

FF
--

::

    lane exceptions: 32 applied over 4 copies
    clk at ff, 36349 sinks, arrivals in ps
    lane          tap   first sink    last sink   spread    sinks
    u_lane0     148.2        288.3        344.2     55.9     8496
    u_lane1     135.5        275.5        331.4     56.0     8496
    u_lane2     133.3        273.2        329.2     56.0     8496
    u_lane3     150.6        290.5        346.5     56.0     8496
    tap spread 17.3, from u_lane2 at 133.3 to u_lane3 at 150.6
    level     flops flop      arrival  pin
    top        2333 earliest    281.2  u_merger.skid_data[75]/CLK
    top        2333 latest      303.8  u_fifo1.write_row[2]/CLK
    u_lane0    8492 earliest    288.3  u_lane0/u_store.g_state[0].count[43]/CLK
    u_lane0    8492 latest      340.6  u_lane0/u_requant.code1[0][6]/CLK
    u_lane1    8492 earliest    275.5  u_lane1/u_store.g_state[0].count[43]/CLK
    u_lane1    8492 latest      327.8  u_lane1/u_requant.code1[0][6]/CLK
    u_lane2    8492 earliest    273.2  u_lane2/u_store.g_state[0].count[43]/CLK
    u_lane2    8492 latest      325.6  u_lane2/u_requant.code1[0][6]/CLK
    u_lane3    8492 earliest    290.5  u_lane3/u_store.g_state[0].count[43]/CLK
    u_lane3    8492 latest      342.9  u_lane3/u_requant.code1[0][6]/CLK
    SRAM clock pin                                            arrival
    u_fifo0.g_sram[0].u_sram.u_macro/rclk                       286.0
    u_fifo0.g_sram[0].u_sram.u_macro/wclk                       285.1
    u_fifo0.g_sram[1].u_sram.u_macro/rclk                       284.5
    u_fifo0.g_sram[1].u_sram.u_macro/wclk                       283.6
    u_fifo0.g_sram[2].u_sram.u_macro/rclk                       288.3
    u_fifo0.g_sram[2].u_sram.u_macro/wclk                       288.4
    u_fifo0.g_sram[3].u_sram.u_macro/rclk                       286.8
    u_fifo0.g_sram[3].u_sram.u_macro/wclk                       287.0
    u_fifo1.g_sram[0].u_sram.u_macro/rclk                       295.2
    u_fifo1.g_sram[0].u_sram.u_macro/wclk                       294.3
    u_fifo1.g_sram[1].u_sram.u_macro/rclk                       292.2
    u_fifo1.g_sram[1].u_sram.u_macro/wclk                       291.4
    u_fifo1.g_sram[2].u_sram.u_macro/rclk                       303.0
    u_fifo1.g_sram[2].u_sram.u_macro/wclk                       302.2
    u_fifo1.g_sram[3].u_sram.u_macro/rclk                       305.7
    u_fifo1.g_sram[3].u_sram.u_macro/wclk                       305.1
    u_fifo2.g_sram[0].u_sram.u_macro/rclk                       272.5
    u_fifo2.g_sram[0].u_sram.u_macro/wclk                       271.6
    u_fifo2.g_sram[1].u_sram.u_macro/rclk                       271.9
    u_fifo2.g_sram[1].u_sram.u_macro/wclk                       271.0
    u_fifo2.g_sram[2].u_sram.u_macro/rclk                       275.3
    u_fifo2.g_sram[2].u_sram.u_macro/wclk                       275.4
    u_fifo2.g_sram[3].u_sram.u_macro/rclk                       274.6
    u_fifo2.g_sram[3].u_sram.u_macro/wclk                       274.7
    u_fifo3.g_sram[0].u_sram.u_macro/rclk                       274.7
    u_fifo3.g_sram[0].u_sram.u_macro/wclk                       273.8
    u_fifo3.g_sram[1].u_sram.u_macro/rclk                       273.6
    u_fifo3.g_sram[1].u_sram.u_macro/wclk                       273.0
    u_fifo3.g_sram[2].u_sram.u_macro/rclk                       277.0
    u_fifo3.g_sram[2].u_sram.u_macro/wclk                       277.9
    u_fifo3.g_sram[3].u_sram.u_macro/rclk                       276.2
    u_fifo3.g_sram[3].u_sram.u_macro/wclk                       276.8
    u_lane0/u_store.g_side[0].u_ram0.u_macro/clk                338.4
    u_lane0/u_store.g_side[0].u_ram1.u_macro/clk                343.3
    u_lane0/u_store.g_side[1].u_ram0.u_macro/clk                344.2
    u_lane0/u_store.g_side[1].u_ram1.u_macro/clk                339.7
    u_lane1/u_store.g_side[0].u_ram0.u_macro/clk                325.6
    u_lane1/u_store.g_side[0].u_ram1.u_macro/clk                330.5
    u_lane1/u_store.g_side[1].u_ram0.u_macro/clk                331.4
    u_lane1/u_store.g_side[1].u_ram1.u_macro/clk                326.9
    u_lane2/u_store.g_side[0].u_ram0.u_macro/clk                323.4
    u_lane2/u_store.g_side[0].u_ram1.u_macro/clk                328.3
    u_lane2/u_store.g_side[1].u_ram0.u_macro/clk                329.2
    u_lane2/u_store.g_side[1].u_ram1.u_macro/clk                324.7
    u_lane3/u_store.g_side[0].u_ram0.u_macro/clk                340.7
    u_lane3/u_store.g_side[0].u_ram1.u_macro/clk                345.6
    u_lane3/u_store.g_side[1].u_ram0.u_macro/clk                346.5
    u_lane3/u_store.g_side[1].u_ram1.u_macro/clk                342.0
    earliest sink u_fifo2.g_sram[1].u_sram.u_macro/wclk 271.0
    latest sink u_lane3/u_store.g_side[1].u_ram0.u_macro/clk 346.5
    figure       measured      limit result
    skew             75.5     <= 100 pass
    insertion       346.5     <= 595 pass
    The limits bind at ss. Figures at ff are for information.
    PASS
