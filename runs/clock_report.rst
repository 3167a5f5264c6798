Clock report of the release run
===============================

The project's clock report (``make clock-report``) on the flat design of
the release run (*Release run*): both levels' final netlists and the
stitched SPEF, ``func`` mode, at SS and at FF. The limits bind at SS. Below
is the report as the check printed it, with its blank lines removed.

SS
--

::

    lane exceptions: 32 applied over 4 copies
    clk at ss, 36349 sinks, arrivals in ps
    lane          tap   first sink    last sink   spread    sinks
    u_lane0     227.7        466.8        543.2     76.4     8496
    u_lane1     230.1        469.0        545.4     76.3     8496
    u_lane2     225.8        464.7        541.0     76.3     8496
    u_lane3     230.7        469.5        545.9     76.3     8496
    tap spread 4.8, from u_lane2 at 225.8 to u_lane3 at 230.7
    level     flops flop      arrival  pin
    top        2333 earliest    482.1  u_fifo3.stage2_data[111]/CLK
    top        2333 latest      525.5  u_fifo1.write_row[2]/CLK
    u_lane0    8492 earliest    466.8  u_lane0/u_store.g_state[0].count[43]/CLK
    u_lane0    8492 latest      538.9  u_lane0/u_requant.out_code[57]/CLK
    u_lane1    8492 earliest    469.0  u_lane1/u_store.g_state[0].count[43]/CLK
    u_lane1    8492 latest      541.1  u_lane1/u_requant.out_code[57]/CLK
    u_lane2    8492 earliest    464.7  u_lane2/u_store.g_state[0].count[43]/CLK
    u_lane2    8492 latest      536.7  u_lane2/u_requant.out_code[57]/CLK
    u_lane3    8492 earliest    469.5  u_lane3/u_store.g_state[0].count[43]/CLK
    u_lane3    8492 latest      541.6  u_lane3/u_requant.out_code[57]/CLK
    SRAM clock pin                                            arrival
    u_fifo0.g_sram[0].u_sram.u_macro/rclk                       464.8
    u_fifo0.g_sram[0].u_sram.u_macro/wclk                       463.8
    u_fifo0.g_sram[1].u_sram.u_macro/rclk                       463.3
    u_fifo0.g_sram[1].u_sram.u_macro/wclk                       462.3
    u_fifo0.g_sram[2].u_sram.u_macro/rclk                       467.3
    u_fifo0.g_sram[2].u_sram.u_macro/wclk                       467.4
    u_fifo0.g_sram[3].u_sram.u_macro/rclk                       465.8
    u_fifo0.g_sram[3].u_sram.u_macro/wclk                       465.9
    u_fifo1.g_sram[0].u_sram.u_macro/rclk                       469.7
    u_fifo1.g_sram[0].u_sram.u_macro/wclk                       468.8
    u_fifo1.g_sram[1].u_sram.u_macro/rclk                       466.5
    u_fifo1.g_sram[1].u_sram.u_macro/wclk                       465.5
    u_fifo1.g_sram[2].u_sram.u_macro/rclk                       478.4
    u_fifo1.g_sram[2].u_sram.u_macro/wclk                       477.4
    u_fifo1.g_sram[3].u_sram.u_macro/rclk                       481.3
    u_fifo1.g_sram[3].u_sram.u_macro/wclk                       480.6
    u_fifo2.g_sram[0].u_sram.u_macro/rclk                       449.9
    u_fifo2.g_sram[0].u_sram.u_macro/wclk                       448.9
    u_fifo2.g_sram[1].u_sram.u_macro/rclk                       449.2
    u_fifo2.g_sram[1].u_sram.u_macro/wclk                       448.3
    u_fifo2.g_sram[2].u_sram.u_macro/rclk                       452.8
    u_fifo2.g_sram[2].u_sram.u_macro/wclk                       453.0
    u_fifo2.g_sram[3].u_sram.u_macro/rclk                       452.1
    u_fifo2.g_sram[3].u_sram.u_macro/wclk                       452.2
    u_fifo3.g_sram[0].u_sram.u_macro/rclk                       452.3
    u_fifo3.g_sram[0].u_sram.u_macro/wclk                       451.4
    u_fifo3.g_sram[1].u_sram.u_macro/rclk                       451.1
    u_fifo3.g_sram[1].u_sram.u_macro/wclk                       450.5
    u_fifo3.g_sram[2].u_sram.u_macro/rclk                       454.8
    u_fifo3.g_sram[2].u_sram.u_macro/wclk                       455.8
    u_fifo3.g_sram[3].u_sram.u_macro/rclk                       454.0
    u_fifo3.g_sram[3].u_sram.u_macro/wclk                       454.6
    u_lane0/u_store.g_side[0].u_ram0.u_macro/clk                538.1
    u_lane0/u_store.g_side[0].u_ram1.u_macro/clk                542.2
    u_lane0/u_store.g_side[1].u_ram0.u_macro/clk                543.2
    u_lane0/u_store.g_side[1].u_ram1.u_macro/clk                538.0
    u_lane1/u_store.g_side[0].u_ram0.u_macro/clk                540.2
    u_lane1/u_store.g_side[0].u_ram1.u_macro/clk                544.3
    u_lane1/u_store.g_side[1].u_ram0.u_macro/clk                545.4
    u_lane1/u_store.g_side[1].u_ram1.u_macro/clk                540.1
    u_lane2/u_store.g_side[0].u_ram0.u_macro/clk                535.8
    u_lane2/u_store.g_side[0].u_ram1.u_macro/clk                540.0
    u_lane2/u_store.g_side[1].u_ram0.u_macro/clk                541.0
    u_lane2/u_store.g_side[1].u_ram1.u_macro/clk                535.8
    u_lane3/u_store.g_side[0].u_ram0.u_macro/clk                540.7
    u_lane3/u_store.g_side[0].u_ram1.u_macro/clk                544.8
    u_lane3/u_store.g_side[1].u_ram0.u_macro/clk                545.9
    u_lane3/u_store.g_side[1].u_ram1.u_macro/clk                540.6
    earliest sink u_fifo2.g_sram[1].u_sram.u_macro/wclk 448.3
    latest sink u_lane3/u_store.g_side[1].u_ram0.u_macro/clk 545.9
    figure       measured      limit result
    skew             97.6     <= 100 pass
    insertion       545.9     <= 595 pass
    PASS

FF
--

::

    lane exceptions: 32 applied over 4 copies
    clk at ff, 36349 sinks, arrivals in ps
    lane          tap   first sink    last sink   spread    sinks
    u_lane0     148.3        288.4        344.3     55.9     8496
    u_lane1     135.7        275.6        331.6     56.0     8496
    u_lane2     133.3        273.2        329.2     56.0     8496
    u_lane3     150.6        290.6        346.5     56.0     8496
    tap spread 17.3, from u_lane2 at 133.3 to u_lane3 at 150.6
    level     flops flop      arrival  pin
    top        2333 earliest    281.2  u_merger.skid_data[75]/CLK
    top        2333 latest      303.4  u_fifo1.write_row[2]/CLK
    u_lane0    8492 earliest    288.4  u_lane0/u_store.g_state[0].count[43]/CLK
    u_lane0    8492 latest      340.7  u_lane0/u_requant.code1[0][6]/CLK
    u_lane1    8492 earliest    275.6  u_lane1/u_store.g_state[0].count[43]/CLK
    u_lane1    8492 latest      327.9  u_lane1/u_requant.code1[0][6]/CLK
    u_lane2    8492 earliest    273.2  u_lane2/u_store.g_state[0].count[43]/CLK
    u_lane2    8492 latest      325.6  u_lane2/u_requant.code1[0][6]/CLK
    u_lane3    8492 earliest    290.6  u_lane3/u_store.g_state[0].count[43]/CLK
    u_lane3    8492 latest      342.9  u_lane3/u_requant.code1[0][6]/CLK
    SRAM clock pin                                            arrival
    u_fifo0.g_sram[0].u_sram.u_macro/rclk                       285.9
    u_fifo0.g_sram[0].u_sram.u_macro/wclk                       285.0
    u_fifo0.g_sram[1].u_sram.u_macro/rclk                       284.4
    u_fifo0.g_sram[1].u_sram.u_macro/wclk                       283.5
    u_fifo0.g_sram[2].u_sram.u_macro/rclk                       288.2
    u_fifo0.g_sram[2].u_sram.u_macro/wclk                       288.3
    u_fifo0.g_sram[3].u_sram.u_macro/rclk                       286.7
    u_fifo0.g_sram[3].u_sram.u_macro/wclk                       286.9
    u_fifo1.g_sram[0].u_sram.u_macro/rclk                       295.1
    u_fifo1.g_sram[0].u_sram.u_macro/wclk                       294.2
    u_fifo1.g_sram[1].u_sram.u_macro/rclk                       292.1
    u_fifo1.g_sram[1].u_sram.u_macro/wclk                       291.3
    u_fifo1.g_sram[2].u_sram.u_macro/rclk                       302.9
    u_fifo1.g_sram[2].u_sram.u_macro/wclk                       302.1
    u_fifo1.g_sram[3].u_sram.u_macro/rclk                       305.6
    u_fifo1.g_sram[3].u_sram.u_macro/wclk                       305.0
    u_fifo2.g_sram[0].u_sram.u_macro/rclk                       272.4
    u_fifo2.g_sram[0].u_sram.u_macro/wclk                       271.5
    u_fifo2.g_sram[1].u_sram.u_macro/rclk                       271.8
    u_fifo2.g_sram[1].u_sram.u_macro/wclk                       270.9
    u_fifo2.g_sram[2].u_sram.u_macro/rclk                       275.1
    u_fifo2.g_sram[2].u_sram.u_macro/wclk                       275.3
    u_fifo2.g_sram[3].u_sram.u_macro/rclk                       274.5
    u_fifo2.g_sram[3].u_sram.u_macro/wclk                       274.6
    u_fifo3.g_sram[0].u_sram.u_macro/rclk                       274.6
    u_fifo3.g_sram[0].u_sram.u_macro/wclk                       273.7
    u_fifo3.g_sram[1].u_sram.u_macro/rclk                       273.5
    u_fifo3.g_sram[1].u_sram.u_macro/wclk                       272.9
    u_fifo3.g_sram[2].u_sram.u_macro/rclk                       276.9
    u_fifo3.g_sram[2].u_sram.u_macro/wclk                       277.8
    u_fifo3.g_sram[3].u_sram.u_macro/rclk                       276.1
    u_fifo3.g_sram[3].u_sram.u_macro/wclk                       276.7
    u_lane0/u_store.g_side[0].u_ram0.u_macro/clk                338.5
    u_lane0/u_store.g_side[0].u_ram1.u_macro/clk                343.4
    u_lane0/u_store.g_side[1].u_ram0.u_macro/clk                344.3
    u_lane0/u_store.g_side[1].u_ram1.u_macro/clk                339.8
    u_lane1/u_store.g_side[0].u_ram0.u_macro/clk                325.8
    u_lane1/u_store.g_side[0].u_ram1.u_macro/clk                330.7
    u_lane1/u_store.g_side[1].u_ram0.u_macro/clk                331.6
    u_lane1/u_store.g_side[1].u_ram1.u_macro/clk                327.1
    u_lane2/u_store.g_side[0].u_ram0.u_macro/clk                323.4
    u_lane2/u_store.g_side[0].u_ram1.u_macro/clk                328.3
    u_lane2/u_store.g_side[1].u_ram0.u_macro/clk                329.2
    u_lane2/u_store.g_side[1].u_ram1.u_macro/clk                324.7
    u_lane3/u_store.g_side[0].u_ram0.u_macro/clk                340.7
    u_lane3/u_store.g_side[0].u_ram1.u_macro/clk                345.6
    u_lane3/u_store.g_side[1].u_ram0.u_macro/clk                346.5
    u_lane3/u_store.g_side[1].u_ram1.u_macro/clk                342.0
    earliest sink u_fifo2.g_sram[1].u_sram.u_macro/wclk 270.9
    latest sink u_lane3/u_store.g_side[1].u_ram0.u_macro/clk 346.5
    figure       measured      limit result
    skew             75.7     <= 100 pass
    insertion       346.5     <= 595 pass
    The limits bind at ss. Figures at ff are for information.
    PASS
