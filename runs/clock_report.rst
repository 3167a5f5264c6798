Clock report of release 1.1
===========================

The project's clock report (``make clock-report``) on the flat design of
the release 1.1 run (*Release runs*, runs rel4-top with rel4-lane): both
levels' final netlists and the stitched SPEF, ``func`` mode, at SS and at
FF. The limits bind at SS. Below are the check's two logs as it printed
them, with their blank lines removed. Release 1.0's report
(run rel2-top) read a flat skew of 97.4 ps and an insertion of 545.8 ps
at SS.

SS
--

::

    lane exceptions: 32 applied over 4 copies
    clk at ss, 36349 sinks, arrivals in ps
    lane          tap   first sink    last sink   spread    sinks
    u_lane0     236.8        476.2        536.1     59.9     8496
    u_lane1     234.7        473.7        533.5     59.8     8496
    u_lane2     234.0        472.9        532.7     59.7     8496
    u_lane3     243.2        482.2        542.0     59.8     8496
    tap spread 9.2, from u_lane2 at 234.0 to u_lane3 at 243.2
    level     flops flop      arrival  pin
    top        2333 earliest    465.2  u_fifo2.stage1_data[1]/CLK
    top        2333 latest      514.5  u_fifo1.header_row[4]/CLK
    u_lane0    8492 earliest    476.2  u_lane0/u_store.g_state[0].count[40]/CLK
    u_lane0    8492 latest      533.3  u_lane0/u_requant.out_code[57]/CLK
    u_lane1    8492 earliest    473.7  u_lane1/u_store.g_state[0].count[40]/CLK
    u_lane1    8492 latest      530.6  u_lane1/u_requant.out_code[57]/CLK
    u_lane2    8492 earliest    472.9  u_lane2/u_store.g_state[0].count[40]/CLK
    u_lane2    8492 latest      529.8  u_lane2/u_requant.out_code[57]/CLK
    u_lane3    8492 earliest    482.2  u_lane3/u_store.g_state[0].count[40]/CLK
    u_lane3    8492 latest      539.1  u_lane3/u_requant.out_code[57]/CLK
    SRAM clock pin                                            arrival
    u_fifo0.g_sram[0].u_sram.u_macro/rclk                       486.1
    u_fifo0.g_sram[0].u_sram.u_macro/wclk                       485.1
    u_fifo0.g_sram[1].u_sram.u_macro/rclk                       485.7
    u_fifo0.g_sram[1].u_sram.u_macro/wclk                       484.7
    u_fifo0.g_sram[2].u_sram.u_macro/rclk                       485.8
    u_fifo0.g_sram[2].u_sram.u_macro/wclk                       486.8
    u_fifo0.g_sram[3].u_sram.u_macro/rclk                       483.7
    u_fifo0.g_sram[3].u_sram.u_macro/wclk                       484.7
    u_fifo1.g_sram[0].u_sram.u_macro/rclk                       486.9
    u_fifo1.g_sram[0].u_sram.u_macro/wclk                       485.9
    u_fifo1.g_sram[1].u_sram.u_macro/rclk                       485.1
    u_fifo1.g_sram[1].u_sram.u_macro/wclk                       484.4
    u_fifo1.g_sram[2].u_sram.u_macro/rclk                       487.7
    u_fifo1.g_sram[2].u_sram.u_macro/wclk                       487.7
    u_fifo1.g_sram[3].u_sram.u_macro/rclk                       486.2
    u_fifo1.g_sram[3].u_sram.u_macro/wclk                       486.1
    u_fifo2.g_sram[0].u_sram.u_macro/rclk                       485.8
    u_fifo2.g_sram[0].u_sram.u_macro/wclk                       484.8
    u_fifo2.g_sram[1].u_sram.u_macro/rclk                       484.3
    u_fifo2.g_sram[1].u_sram.u_macro/wclk                       483.3
    u_fifo2.g_sram[2].u_sram.u_macro/rclk                       486.6
    u_fifo2.g_sram[2].u_sram.u_macro/wclk                       487.5
    u_fifo2.g_sram[3].u_sram.u_macro/rclk                       482.9
    u_fifo2.g_sram[3].u_sram.u_macro/wclk                       483.5
    u_fifo3.g_sram[0].u_sram.u_macro/rclk                       483.7
    u_fifo3.g_sram[0].u_sram.u_macro/wclk                       483.8
    u_fifo3.g_sram[1].u_sram.u_macro/rclk                       481.9
    u_fifo3.g_sram[1].u_sram.u_macro/wclk                       482.6
    u_fifo3.g_sram[2].u_sram.u_macro/rclk                       483.9
    u_fifo3.g_sram[2].u_sram.u_macro/wclk                       483.9
    u_fifo3.g_sram[3].u_sram.u_macro/rclk                       481.7
    u_fifo3.g_sram[3].u_sram.u_macro/wclk                       482.4
    u_lane0/u_store.g_side[0].u_ram0.u_macro/clk                528.0
    u_lane0/u_store.g_side[0].u_ram1.u_macro/clk                536.1
    u_lane0/u_store.g_side[1].u_ram0.u_macro/clk                531.4
    u_lane0/u_store.g_side[1].u_ram1.u_macro/clk                535.3
    u_lane1/u_store.g_side[0].u_ram0.u_macro/clk                525.4
    u_lane1/u_store.g_side[0].u_ram1.u_macro/clk                533.5
    u_lane1/u_store.g_side[1].u_ram0.u_macro/clk                528.7
    u_lane1/u_store.g_side[1].u_ram1.u_macro/clk                532.7
    u_lane2/u_store.g_side[0].u_ram0.u_macro/clk                524.6
    u_lane2/u_store.g_side[0].u_ram1.u_macro/clk                532.7
    u_lane2/u_store.g_side[1].u_ram0.u_macro/clk                527.9
    u_lane2/u_store.g_side[1].u_ram1.u_macro/clk                531.9
    u_lane3/u_store.g_side[0].u_ram0.u_macro/clk                533.9
    u_lane3/u_store.g_side[0].u_ram1.u_macro/clk                542.0
    u_lane3/u_store.g_side[1].u_ram0.u_macro/clk                537.2
    u_lane3/u_store.g_side[1].u_ram1.u_macro/clk                541.2
    earliest sink u_fifo2.stage1_data[1]/CLK 465.2
    latest sink u_lane3/u_store.g_side[0].u_ram1.u_macro/clk 542.0
    figure       measured      limit result
    skew             76.7     <= 100 pass
    insertion       542.0     <= 595 pass
    PASS

FF
--

::

    lane exceptions: 32 applied over 4 copies
    clk at ff, 36349 sinks, arrivals in ps
    lane          tap   first sink    last sink   spread    sinks
    u_lane0     155.7        296.3        336.6     40.3     8496
    u_lane1     139.1        279.4        319.7     40.3     8496
    u_lane2     140.4        280.7        321.0     40.3     8496
    u_lane3     155.6        295.9        336.2     40.3     8496
    tap spread 16.5, from u_lane1 at 139.1 to u_lane0 at 155.7
    level     flops flop      arrival  pin
    top        2333 earliest    267.2  u_fifo2.stage1_data[1]/CLK
    top        2333 latest      298.6  u_fifo3.write_data[61]/CLK
    u_lane0    8492 earliest    296.3  u_lane0/u_store.g_state[0].count[40]/CLK
    u_lane0    8492 latest      333.8  u_lane0/u_requant.code1[0][6]/CLK
    u_lane1    8492 earliest    279.4  u_lane1/u_store.g_state[0].count[40]/CLK
    u_lane1    8492 latest      316.9  u_lane1/u_requant.code1[0][6]/CLK
    u_lane2    8492 earliest    280.7  u_lane2/u_store.g_state[0].count[40]/CLK
    u_lane2    8492 latest      318.2  u_lane2/u_requant.code1[0][6]/CLK
    u_lane3    8492 earliest    295.9  u_lane3/u_store.g_state[0].count[40]/CLK
    u_lane3    8492 latest      333.4  u_lane3/u_requant.code1[0][6]/CLK
    SRAM clock pin                                            arrival
    u_fifo0.g_sram[0].u_sram.u_macro/rclk                       286.2
    u_fifo0.g_sram[0].u_sram.u_macro/wclk                       285.2
    u_fifo0.g_sram[1].u_sram.u_macro/rclk                       285.8
    u_fifo0.g_sram[1].u_sram.u_macro/wclk                       284.8
    u_fifo0.g_sram[2].u_sram.u_macro/rclk                       285.9
    u_fifo0.g_sram[2].u_sram.u_macro/wclk                       286.8
    u_fifo0.g_sram[3].u_sram.u_macro/rclk                       283.9
    u_fifo0.g_sram[3].u_sram.u_macro/wclk                       284.9
    u_fifo1.g_sram[0].u_sram.u_macro/rclk                       286.3
    u_fifo1.g_sram[0].u_sram.u_macro/wclk                       285.4
    u_fifo1.g_sram[1].u_sram.u_macro/rclk                       284.6
    u_fifo1.g_sram[1].u_sram.u_macro/wclk                       284.0
    u_fifo1.g_sram[2].u_sram.u_macro/rclk                       287.2
    u_fifo1.g_sram[2].u_sram.u_macro/wclk                       287.1
    u_fifo1.g_sram[3].u_sram.u_macro/rclk                       285.8
    u_fifo1.g_sram[3].u_sram.u_macro/wclk                       285.7
    u_fifo2.g_sram[0].u_sram.u_macro/rclk                       285.6
    u_fifo2.g_sram[0].u_sram.u_macro/wclk                       284.7
    u_fifo2.g_sram[1].u_sram.u_macro/rclk                       284.2
    u_fifo2.g_sram[1].u_sram.u_macro/wclk                       283.3
    u_fifo2.g_sram[2].u_sram.u_macro/rclk                       286.3
    u_fifo2.g_sram[2].u_sram.u_macro/wclk                       287.2
    u_fifo2.g_sram[3].u_sram.u_macro/rclk                       282.8
    u_fifo2.g_sram[3].u_sram.u_macro/wclk                       283.5
    u_fifo3.g_sram[0].u_sram.u_macro/rclk                       284.6
    u_fifo3.g_sram[0].u_sram.u_macro/wclk                       284.7
    u_fifo3.g_sram[1].u_sram.u_macro/rclk                       282.9
    u_fifo3.g_sram[1].u_sram.u_macro/wclk                       283.6
    u_fifo3.g_sram[2].u_sram.u_macro/rclk                       284.7
    u_fifo3.g_sram[2].u_sram.u_macro/wclk                       284.8
    u_fifo3.g_sram[3].u_sram.u_macro/rclk                       282.6
    u_fifo3.g_sram[3].u_sram.u_macro/wclk                       283.3
    u_lane0/u_store.g_side[0].u_ram0.u_macro/clk                329.9
    u_lane0/u_store.g_side[0].u_ram1.u_macro/clk                336.3
    u_lane0/u_store.g_side[1].u_ram0.u_macro/clk                333.6
    u_lane0/u_store.g_side[1].u_ram1.u_macro/clk                336.6
    u_lane1/u_store.g_side[0].u_ram0.u_macro/clk                313.0
    u_lane1/u_store.g_side[0].u_ram1.u_macro/clk                319.4
    u_lane1/u_store.g_side[1].u_ram0.u_macro/clk                316.8
    u_lane1/u_store.g_side[1].u_ram1.u_macro/clk                319.7
    u_lane2/u_store.g_side[0].u_ram0.u_macro/clk                314.3
    u_lane2/u_store.g_side[0].u_ram1.u_macro/clk                320.7
    u_lane2/u_store.g_side[1].u_ram0.u_macro/clk                318.1
    u_lane2/u_store.g_side[1].u_ram1.u_macro/clk                321.0
    u_lane3/u_store.g_side[0].u_ram0.u_macro/clk                329.4
    u_lane3/u_store.g_side[0].u_ram1.u_macro/clk                335.9
    u_lane3/u_store.g_side[1].u_ram0.u_macro/clk                333.2
    u_lane3/u_store.g_side[1].u_ram1.u_macro/clk                336.2
    earliest sink u_fifo2.stage1_data[1]/CLK 267.2
    latest sink u_lane0/u_store.g_side[1].u_ram1.u_macro/clk 336.6
    figure       measured      limit result
    skew             69.4     <= 100 pass
    insertion       336.6     <= 595 pass
    The limits bind at ss. Figures at ff are for information.
    PASS
