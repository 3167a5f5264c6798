Release runs
============

Release 1.1
-----------

``make gds-lane views-lane-final`` ran in a clean clone of commit a3e075b
with an empty build folder, at the pinned thread counts, beside the
locked limits (run rel4-lane). Once it had ended, the same clone was
brought to commit bf737eb, whose changes after a3e075b lie only in the
top's flow and the pending list, and ``make signoff`` ran there: its
stamps matched every lane stage, so it built none of them again, and it
went on with the lane's sign-off (signoff-8) beside the top's stages
(rel4-top), then the top's sign-off (signoff-top-11) beside the own
checks. During the lane's detailed route and ECO, and the top's stages
to the first minutes of its detailed route, the top trial below ran
beside it at four to six threads, so those stage times are longer than
they would be alone.

.. list-table::
   :header-rows: 1

   * - Lane stage (rel4-lane)
     - Wall time (s)
     - Result
   * - synthesis
     - 57
     - synth.v identical to release 1.0's
   * - floorplan, grid, global and detailed placement
     - 15, 59, 205, 76
     -
   * - clock tree
     - 581
     - setup -9.7 ps at SS, hold +3.6 ps at FF, 932 hold buffers (70 on
       scan inputs)
   * - global route
     - 714
     - 6_grt.odb identical to grt-14's and rel3-lane's; setup -4.1 ps,
       hold +1.4 ps, 1,250 hold buffers
   * - detailed route
     - 2,697
     - setup -13.6 ps (TNS -195.6 ps), hold -0.4 ps, 0 routing
       violations, as route-9
   * - ECO
     - 3,326
     - setup -14.4 ps (TNS -21.4 ps), hold +7.3 ps, 9,432 um2 (51.1%),
       1,297 hold buffers (106 on scan inputs, 52 on SRAM data), 0
       routing violations
   * - swap
     - 200
     - 72 cells from RVT to LVT on 27 paths, none back for hold: setup
       +2.6 ps, hold +7.3 ps
   * - final, views
     - 35, 177
     - port paths +36.4 ps at SS (``sync_drop``), +15.5 ps at FF
       (``s_axis_tdata[111]``)

Hold buffers by the pin they end on, as the stages count them: 932 after
the clock tree (70 on scan inputs, 52 on SRAM data, 810 on other logic),
1,250 after global route (105, 52, 1,093) and 1,297 after the ECO (106,
52, 1,139), against eco-4's 3,902 (2,530 on scan inputs). Between scan
steps the ECO's database holds 114 hold buffers (8.3 um2) and 89 other
cells (7.6 um2). The lane's cells, taps and macros come to 51.1% of the
core against the specification's 52%.

The lane's sign-off (signoff-8) ended::

    SIGNOFF PASS cmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +2.6 ps at SS (``u_input.head_data[27]`` into
``u_requant.base1[1][11]``), hold +7.3 ps at FF, clock slew 55.0 ps at
TT against 60 ps (``u_store.rd_data[127]/CLK``), IR drop 0.82% on VSS,
power 41.4 mW, die 18,991 um2 and 46,618 cells.

The top, stage by stage (rel4-top), worst setup at SS and hold at FF as
the flow reads them (from the clock tree on with the lanes' arcs derated
early to 0.85, so hold is not comparable with release 1.0's):

.. list-table::
   :header-rows: 1

   * - Top stage (rel4-top)
     - Wall time (s)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - synthesis to detailed placement
     - 5, 11, 73, 97, 26
     -
     -
     -
   * - clock tree
     - 354
     - -7.8
     - +6.8
     - register files' goal 479.5 ps (the skew floor, 467.3 ps, plus
       half a pad); 789 hold buffers
   * - global route
     - 344
     - +35.0
     - +9.8
     - 228 hold buffers
   * - detailed route
     - 1,866
     - +22.0
     - +5.9
     - 0 routing violations
   * - tap balance
     - 1,737
     - -6.0
     - -15.3
     - taps 187.0 to 226.5 ps before, 225.7 to 235.0 ps after; register
       files 448.5 ps earliest against a floor of 451.1 ps, so one pad
       on their root (+32.7 ps)
   * - ECO, one round
     - 1,525
     - +24.0
     - +0.7
     - 230 hold buffers (the register files' inputs, after their pad), 540
       nets routed again, 0 routing violations
   * - final
     - 63
     - +24.0
     - +0.7
     -

The top's sign-off (signoff-top-11) ended::

    SIGNOFF PASS waxwing_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +24.0 ps at SS (``u_fifo0.g_sram[0]`` read data into
``u_fifo2.complete_blocks[7]``), hold +0.7 ps at FF (``u_fifo2.write_data[62]``
into the register file's ``wdata_in[62]``), the levels check on signoff-8's
report, IR drop 1.66% on VDD, power 317.8 mW, clock slew 17.8 ps at TT at
the top's own clock pins, 0 routing violations and DRC on 210 of the
die's 1,050 windows. One control mutant survived (106, in
``u_lane2.u_coder.rank``), 19 of 20 against the limit of 14.

Own checks of the run, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - func SS setup +2.6 ps (``u_lane0/u_requant.base1[1][11]/D``, the
       lane's own path); func and shift FF hold +0.7 ps
       (``u_fifo2.g_sram[2]`` ``wdata_in[62]``); func and shift SS hold
       +26.0 ps; 740 lane input pins within the lane's own slew figure
   * - Clock report
     - flat skew 76.7 ps at SS and 69.4 ps at FF (limit 100 ps), from
       ``u_fifo2.stage1_data[1]/CLK`` (465.2 ps) to lane 3's latest SRAM
       clock pin (542.0 ps); insertion 542.0 ps (limit 595 ps); taps
       234.0 to 243.2 ps; register file clock pins 481.7 to 487.7 ps
   * - Lane pin slack
     - scan inputs +28.0 ps at SS in ``func`` (``u_lane0/scan_in[2]``,
       -32.9 ps in eco-top-9), +54.9 ps at FF; pixel stream +9.5 ps at FF
       (``u_lane3/s_axis_tdata[11]``); every group positive
   * - Partition checks
     - lane utilization 51.1% against 52%; hold buffers lane 1.20%
       (1,297), top 6.58% (1,247); no SLVT cell; channels 8.208 um
   * - Scan shift, four-state simulation, hand-off views
     - scan shift: 9,272 lane flops in 4 chains, 2,331 top flops on chain
       16 with the 16 lane chains through the lane pins; no control
       output unknown after reset; every hand-off view present, the
       lane's 362 pins matching its netlist

Stage times of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/flow/stage_times.txt`` of the clone, in minutes: lane
synthesis to global route 28.5, detailed route 45.0, ECO 55.4, swap 3.3,
final and views 3.5 (rel4-lane, 135.7 minutes in all, with the top trial
beside it from its detailed route on); top synthesis to placement 3.5,
clock tree 5.9, global route 5.7, detailed route 31.1, tap balance 29.0,
ECO 25.4, final 1.1; the lane's sign-off 27.9 beside the top's stages;
the top's sign-off 24.2 beside the own checks (flat timing 5.7, clock
report 4.5, lane pin slack 14.6, partition checks 0.2, scan shift 3.0 and 0.5, four-state check and
hand-off views 0.1). ``make signoff`` itself took 130 minutes, so the
release took about 266 minutes (4 h 26 min) from the empty build folder,
with the stop between the two commands.


Top changes after the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three causes were read from the trial eco-top-9 and its own checks, and
each change was taken through a top trial on eco-top-9's lane views in a
build folder of its own (runs cts-top-8 to balance-top-9, from
eco-top-9's placement, at four threads for the tree and global route and
six for the rest; stopped after the tap balance so that the release run
had the machine).

- The ``scan_in[2]`` path. ``report_wire_length`` on eco-top-9's final
  database put the three band segments from the port to lane 0 (118.8,
  99.6 and 77.1 um) on M2 only, at 46 ohm/um in the kit's RC against 20
  on M4 and 12 on M6. A region adjustment of M2 in the bands, at 0.8 and
  at 1.0, moved none of them (global routes of eco-top-9's tree by hand).
  ``global_route -resistance_aware`` put all three on M6, and every
  global route of the top now uses it.
- The flat FF hold into ``u_fifo2``. A views session on the lane of
  eco-top-9 read lane 2's ``out_data[79]`` at 206.6 ps early and 237.6
  ps late at FF; the view's one arc carries the late figure (233.3 ps at
  the table's first load), and the top derated it early to 221.7 ps,
  15 ps over flat timing. Over the lane's ``clk`` outputs the early
  arrival was 0.848 to 0.875 of the late one at both corners
  (``sync_hold`` 0.81). The top's flow now derates the lanes' arcs early
  to 0.85 in its own timing, so that its hold repair sees about the early
  arrival; the sign-off's SDC is unchanged.
- The flat skew. Each FIFO's eight register file clock pins hung on one
  buffer, and its two pairs stood up to 21 ps apart through that net's
  routes (``u_fifo1``: 428.4 and 450.4 ps). Each pair now gets a buffer
  of its own under the FIFO's buffer, and the register files are clocked
  no earlier than a floor of 82 ps below the lanes' latest registers (the
  latest tap plus the view's latest insertion, with 10 ps for the
  difference that flat timing read and 8 ps of margin), in the clock
  stage and the tap balance.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Register file clock pins at SS (ps)
     - eco-top-9 setup (ps)
   * - clock tree (cts-top-8)
     - -9.4
     - +1.8
     - 495.8 to 499.9 (estimates)
     - -9.4
   * - global route (grt-top-10)
     - +34.8
     - +10.0
     - 487.0 to 491.0
     - -20.1
   * - detailed route (route-top-9)
     - +19.8
     - -0.3
     - 462.8 earliest
     - -43.4
   * - tap balance (balance-top-9)
     - +21.7
     - +8.0
     - 463.5 earliest, skew floor 454.1
     - -22.0

Hold in these runs is read with the lanes' arcs derated early to 0.85,
so it is not comparable with eco-top-9's. At the tap balance the top's
own reading of the flat insertion spans 440.2 to 529.4 ps (89.3 ps; flat
timing reads the lanes' sinks later, so this is not the clock report's
figure). The trial's ECO was stopped at its start, and no own check ran
on it.

Release 1.1, first attempt
--------------------------

``make signoff`` ran in a clean clone of commit 4f8f810 with an empty
build folder, at the pinned thread counts (4; 14 for the lane's detailed
route and ECO), beside the locked limits (run rel3-lane). It stopped
after 71 minutes, in the lane's views session, so the top was not built
and neither level was signed off. During the lane's detailed route and
ECO the trials of the swap stage below ran beside it at one to four
threads, so those two stage times are longer than they would be alone.

.. list-table::
   :header-rows: 1

   * - Lane stage (rel3-lane)
     - Wall time (s)
     - Result
   * - synthesis
     - 49
     - synth.v identical to release 1.0's
   * - floorplan, grid, global and detailed placement
     - 14, 60, 218, 78
     - 4_place.odb identical to release 1.0's
   * - clock tree
     - 582
     - 5_cts.odb identical to cts-13's; setup -9.7 ps at SS, hold +3.6 ps
       at FF, 932 hold buffers (70 on scan inputs)
   * - global route
     - 627
     - 6_grt.odb identical to grt-14's; setup -4.1 ps, hold +1.4 ps,
       9,427 um2
   * - detailed route
     - 2,800
     - setup -12.0 ps (TNS -179.1 ps), hold -0.6 ps, 1 routing violation
   * - ECO
     - 3,348
     - setup -15.8 ps (TNS -88.5 ps), hold +4.4 ps, 9,432 um2, 1,293 hold
       buffers (106 on scan inputs, 52 on SRAM data), 1 routing violation
   * - final
     - 35
     -
   * - views
     - 45
     - stopped: port path at SS -2.1 ps

The ECO's setup repair ended at +15.1 ps in its own view (168 cells
resized, 2 cloned, 45 pin swaps, then 43 hold buffers), and the route of
every signal net from its guides read the same paths at -15.8 ps, a
drift of 31 ps against 23 ps in eco-9. The worst path ran from an
active-table register (``u_config.g_active[11].threshold[2]``, clocked at
307.2 ps) into the requantizer (``u_requant.code1[4][2]``, 271.7 ps at
the early derate). The views session then stopped on the lane's port
paths at their stated slews::

    port paths at ss, max: worst slack -2.1 ps from rst_n to u_config.g_active[0].step[2]/D

The same path read +2.4 ps with the sign-off's driving cell: the stated
40 ps slew at ``rst_n`` slows the hold buffer behind the pin by 9.3 ps.
Both routing stages left one short on M4 at the east edge of
``u_store.g_side[0].u_ram0``, on net9460 (``wd_in[27]`` of both ram0
macros): the M5 track at x = 56.028 um lies 4 nm inside the macro, whose
abstract covers its pins with an M4 obstruction, and the via from that
track to M4 reaches past the pin::

    violation type: Short
        srcs: net:net9460 inst:u_store.g_side\[0\].u_ram0.u_macro
        bbox = (56.0050, 82.8000) - (56.0080, 82.8240) on Layer M4

Swap stage
~~~~~~~~~~

The misses that the ECO's full route leaves are now taken by a stage of
their own, ``9_swap`` (commits 712783e and 07f8481), between the ECO and
the final stage. It swaps the logic cells on the paths within 2 ps of a
miss at SS from RVT to LVT, and on paths from the data inputs within 12
ps, since the views time those pins at their stated slews. The two
flavours of a cell have the same outline, pins and metal in the kit's
LEF, so no wire changes and the ECO's extraction is read again after the
swaps. A swapped cell on a path that then misses hold at FF goes back.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Cells swapped
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - swap-1 (commit 712783e)
     - eco-9
     - 42
     - -7.9 to +5.2
     - +4.0 to +4.0
   * - swap-2 (commit 07f8481)
     - rel3-lane's ECO
     - 122
     - -15.8 to +2.1
     - +4.4 to +4.4

On swap-2 the views session passed: port paths +37.6 ps at SS and +15.7
ps at FF. OpenROAD's own ``repair_timing -sequence vt_swap`` crashed on
the routed database (signal 11 in ``GlobalRouter::addDirtyNet``, called
from ``dbInst::swapMaster``), so the stage walks the paths itself.

Trial of the rest of the run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To measure the stages after the lane's ECO and to see the top on the new
lane, ``make signoff`` ran again in a clean clone of commit 07f8481 whose
build folder held a copy of rel3-lane's lane folder. The stamps of the
lane's stages to the ECO matched, so it ran the swap stage (swap-2), the
lane's final stage, views and GDS, the lane's sign-off (signoff-7) beside
the top's stages (run eco-top-9), then the top's sign-off beside the own
checks. It is not a release run.

The lane's sign-off ended::

    SIGNOFF FAIL cmp_lane (not signed off): 26 passed; failed: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        36 of 37 items passed, 683 s
            fail pending/*: nothing fails under the pending row cmp_lane:slack: remove the row
    FAIL  routing      5 of 6 items passed, 1172 s
            fail rules/Short/M4: 1 in .../signoff/cmp_lane/routing/violations.txt: inst:u_store.g_side[0].u_ram0.u_macro and net9460 at 56.007 82.812 um

Setup +2.1 ps at SS and hold +4.4 ps at FF, so the slack check failed
only on the pending row, which is now removed; power 41.4 mW; lock,
LVS, DRC, IR drop, gate simulation and mutants passed. The routing check
failed on the short above.

Route trial (route-9): the route stage with M5 blocked over a strip of
two M5 pitches inside each SRAM's pin edge (commit 55ef685), on rel3-lane's
global route, ended with 0 violations against 1, setup -13.6 ps at SS
(TNS -195.6 ps) against -12.0 ps, and hold -0.4 ps at FF against -0.6
ps. Its ECO and sign-off were not run.

The top on the swapped lane (eco-top-9), worst setup at SS and hold at FF
by stage, beside release 1.0's (rel2-top):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - rel2-top setup (ps)
   * - clock tree
     - -9.4
     - +9.0
     - -12.2
   * - global route
     - -20.1
     - +9.5
     - -34.0
   * - detailed route
     - -43.4
     - +2.8
     - +19.9
   * - tap balance
     - -22.0
     - +7.4
     - +24.0
   * - ECO, two rounds
     - -27.8
     - +7.4
     - +17.2

From global route on, the one miss is the path from the top's
``scan_in[2]`` (in the middle of the strip, x = 384 um) to lane 0's
``scan_in[2]`` pin, 314 um west along the south band. At the tap
balance it read::

    wire2676/Y (BUFx12f_ASAP7_75t_L)   22.7   923.5
    place6494/Y (BUFx12f_ASAP7_75t_L) 120.9  1044.4
    place6493/Y (BUFx12f_ASAP7_75t_L) 101.7  1146.0
    place6492/Y (BUFx12f_ASAP7_75t_L)  61.3  1207.4
    u_lane0_scan_in_2_buffer/Y         26.3  1233.7
    library setup time                110.0  1211.8
    slack (VIOLATED)                   -22.0

against +64.5 ps on release 1.0's tap balance, where the same repeaters
took 75.3, 83.6 and 42.8 ps and the lane's view gave 124.7 ps of setup
credit at that pin. The lane's views of the new lane give less credit at
the first three scan inputs at SS (scan_in[0] -95.5 ps against -121.6,
scan_in[2] -116.5 against -124.7, at the tables' first point), which
follows from the new chain heads; the rest of the loss is in the top's
wires. The cause of the slower wires was not looked into.

Own checks of the trial, as far as they ran:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - fail: func SS setup -32.9 ps at ``u_lane0/u_coder.stage3_data[106]/SI``
       (the ``scan_in[2]`` path above); func and shift FF hold -5.5 ps
       (TNS -83.7 ps) at ``u_fifo2.stage1_data[79]/D``, from
       ``u_lane2/u_output.out_data[79]`` (clocked at 256.2 ps at FF) into
       the top's register behind the twelve pads of its register root,
       where the top's own view read +7.4 ps; shift SS passes
   * - Clock report
     - fail: flat skew 108.3 ps at SS (limit 100 ps), from the register
       file clock pins of ``u_fifo1.g_sram[0]`` (428.4 ps) to lane 3's
       latest register (536.7 ps); insertion 536.7 ps; taps 226.1 to
       235.9 ps; each lane's registers spread 61.8 ps; at FF skew 89.6 ps
       passes. Release 1.0: 97.4 ps, its earliest sink at 448.4 ps
   * - Lane pin slack
     - scan inputs at SS in function -32.9 ps (``u_lane0/scan_in[2]``),
       +35.3 ps at FF; in shift +44.7 ps at FF; scan outputs +53.8 ps at
       SS and +115.2 ps at FF
   * - Partition checks
     - pass: lane utilization 51.1% (cells, taps and macros over the
       core) against 52%; hold buffers lane 1.19% (1,293), top 6.67%
       (1,233); channels 8.208 um; no SLVT cell
   * - Scan shift
     - pass at both levels
   * - Four-state simulation, hand-off views
     - pass

The top's sign-off (signoff-top-10) ended::

    SIGNOFF FAIL waxwing_cmp (not signed off): 27 passed; failed: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record
            fail setup/func/SS: -0.027455 ns (at least 0), scan_in[2] to u_lane0/scan_in[2]; 1 of 7698 endpoints miss, by 0.02746 ns in all
            fail cmp_lane: build/signoff/cmp_lane/report.json says FAIL

Routing, LVS, DRC (its windows), IR drop, electrical and mutants passed.
The two long nets of the ``scan_in[2]`` path are routed on M1 to M3 only,
in both releases (net6437 and net6436: 7 M2 and 2 M3 segments).

Stage times
~~~~~~~~~~~

Wall times from ``build/flow/stage_times.txt`` of the two clones, in
minutes. The lane's detailed route and ECO ran beside trials in rel3-lane;
route-8 and eco-9 ran them alone at the same thread count. The top's
stages ran beside the lane's sign-off for their first 29 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Run
   * - lane: synthesis to detailed placement
     - 7.0
     - rel3-lane
   * - lane: clock tree, global route
     - 9.7, 10.5
     - rel3-lane
   * - lane: detailed route
     - 46.7 (42.1 alone)
     - rel3-lane (route-8)
   * - lane: ECO
     - 55.8 (41.4 alone)
     - rel3-lane (eco-9)
   * - lane: swap, final, views
     - 3.9, 0.7, 2.8
     - swap-2
   * - lane sign-off (beside the top's stages)
     - 29.2
     - signoff-7
   * - top: synthesis to detailed placement
     - 3.6
     - eco-top-9
   * - top: clock tree, global route
     - 5.7, 5.4
     - eco-top-9
   * - top: detailed route, tap balance
     - 29.0, 24.5
     - eco-top-9
   * - top: ECO (two rounds), final
     - 55.4, 1.1
     - eco-top-9
   * - top sign-off (beside the own checks)
     - 25.7
     - signoff-top-10
   * - own checks: flat timing, clock report
     - 6.4, 4.6
     - eco-top-9

The trial's ``make signoff``, from the swap stage to the last own check,
printed::

    make signoff: 155 minutes, stage times in build/flow/stage_times.txt
    make signoff: failed: signoff-lane flat-timing clock-report signoff-top

With the lane's stages to its ECO at their times alone (110 minutes) that
makes about 4 hours 25 minutes for a whole run, within the 6 hours that
the run may take; a whole ``make signoff`` on this flow has not been
measured in one piece. Most of the time is in the detailed routes: the lane's route and
its ECO's route of every net, and the top's route and two ECO rounds.
Release 1.0
-----------

``make signoff`` ran once, without a stop, in a clean clone of commit
0b995d1 with an empty build folder, at the pinned thread counts (4, and 8
for detailed route, tap balance and the ECOs). The clone stood beside the
locked limits, so the lock check ran at both levels. Beside it ran the
sign-off and own checks of signoff-top-8 during the lane's first hour,
a ``make lane-pin-slack`` on that build, and one CI dry run at the lowest
priority during the lane's ECO. The lane took 3 hours 31 minutes from
synthesis to its views, and the whole run 7 hours 23 minutes.

Commit 0b995d1 differs from the first release run's scripts in three
places: the top's ECO keeps ``BUFx2`` out of its design repair (commit
97c4490), the ECO reads its slacks in picoseconds (commit 0c129e9), and
the strip's electrical row is gone from the pending list, since
signoff-top-8 found nothing under it.

Lane
~~~~

The lane's stages reproduced eco-4 again (run rel2-lane). The reports
from synthesis to the ECO, the final database, the GDS and the views
(abstract and Liberty at SS, TT and FF) are the same files as those of
eco-4. The SPEF files differ only in their date line. Its sign-off
(signoff-5) ended::

    SIGNOFF PASS cmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +3.8 ps at SS, hold +0.6 ps at FF, static drop 0.86%, power 41.5
mW, 55,800 placed cells, mutants 29 of 30 and 20 of 20.

Strip
~~~~~

The strip's stages reproduced the first release run up to the tap
balance, whose database is the same file, and the ECO reproduced eco-top-8
(run rel2-top). The final database's netlist, DEF, clock and timing
reports and SPEF are the same as those of signoff-top-8, but for the
SPEF's date line. The ECO ran one round::

    [INFO RSZ-0034] Found 29 slew violations.
    [INFO RSZ-0038] Inserted 37 buffers in 29 nets.
    eco: 76 nets to reroute
    8_eco: 0 routing violations, see build/flow/waxwing_cmp/8_eco.drc.rpt

.. list-table::
   :header-rows: 1

   * - Stage (rel2-top)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - clock tree
     - -12.2
     - +9.3
   * - global route
     - -34.0
     - -0.5
   * - detailed route
     - +19.9
     - +8.5
   * - tap balance
     - +24.0
     - +7.9
   * - ECO, one round
     - +17.2
     - +8.4
   * - final
     - +21.3
     - +8.4

Its sign-off (signoff-top-9) ended::

    SIGNOFF PASS waxwing_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +18.6 ps at SS, hold +8.4 ps at FF, static drop 1.67%, power 318.4
mW, 12,306 placed cells, DRC and LVS clean (the top's deck on 210 of 1,050
windows), mutants 30 of 30 and 19 of 20. No pin, lane pins included, is
over its slew or load limit.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - pass in all four sessions: func SS setup +3.8 ps (at
       ``u_lane2/u_requant.code1[3][6]/D``), func FF hold +1.9 ps, shift FF
       hold +3.5 ps, shift SS hold +26.3 ps; the slew behind every lane
       input within the lane's own figure and every lane output within 5
       fF
   * - Clock report
     - pass: skew 97.4 ps, insertion 545.8 ps at SS; taps 225.8 to 230.6
       ps; 75.5 ps and 346.5 ps at FF (release 1.0's clock report, whose record now holds release 1.1's)
   * - Partition checks
     - fail: lane utilization 52.1% (52.15%) against 52%; top hold
       buffers 7.80% (1,499) and lane 3.51% (3,902) pass; channels 8.208
       um; no SLVT cell
   * - Scan shift
     - pass: 9,272 lane scan flops in 4 chains; 2,331 top scan flops on
       chain 16 and 16 lane chains through the stand-in lanes
   * - Four-state simulation
     - pass
   * - Hand-off views
     - pass: every view present, lane pins match the netlist

``make signoff`` ended::

    lane: SIGNOFF PASS cmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    top: SIGNOFF PASS waxwing_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: failed: partition-checks

Result
~~~~~~

Both levels end in SIGNOFF PASS, and every own check passes except the
partition check on the lane's utilization, 52.15% against 52%, which four
attempts have missed (*Lane closure runs*). The design is therefore not
signed off. The miss stays in the pending list with its figure, and
release 1.0 is declared at commit 0b995d1 on this run's databases.

First release run
-----------------

``make signoff`` ran in a clean clone of the repository with an empty
build folder, at the pinned thread counts (4, and 8 for detailed route,
tap balance and the ECOs), beside other runs on the same machine. The
clone was made at commit 337c666, and ``make gds-lane views-lane-final``
ran there first (run rel-lane, 2 hours 50 minutes). Between that commit
and b53f1f4 the lane's flow differs only in its views session. The clone
was then brought to commit ffffc5b and ``make signoff`` started. It redid
only the lane's views, since their session had changed, and went on to
the top (run rel-top). Commit b53f1f4, which changes only the top's ECO
stage, was brought into the clone during the top's detailed route,
before the ECO stage began. Every stage therefore ran the scripts of
commit b53f1f4, but not in one uninterrupted ``make signoff``.

Lane
~~~~

The lane's stages reproduced run eco-4 exactly: the reports from
synthesis to the ECO match, and the views (abstract, Liberty at SS and
FF) and the GDS are identical files. The lane's sign-off in the clone
(signoff-4) ended::

    SIGNOFF PASS cmp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, because the locked copy of
the limits does not stand beside it; in the working build it passes
(signoff-3).

Strip
~~~~~

The strip's stages up to the tap balance gave the same reports as
place-top-10 to balance-top-8 in the working build. The ECO of commit
b53f1f4 then ran two rounds::

    [INFO RSZ-0034] Found 29 slew violations.
    [INFO RSZ-0038] Inserted 35 buffers in 29 nets.
    eco: 74 nets to reroute
    eco: second round for setup 0.0 ps, hold 0.0 ps, 1 slew and 0 load misses
    [INFO RSZ-0034] Found 24 slew violations.
    [INFO RSZ-0038] Inserted 25 buffers in 23 nets.
    eco: 50 nets to reroute
    8_eco: 0 routing violations, see build/flow/waxwing_cmp/8_eco.drc.rpt

The second round repaired the pin that the first had left
(``_07884_/A``), but its own repair put a BUFx2 (``wire9555``) in the
channel east of lane 2 to drive a net of 140 um across lane 2, and
extraction read that net with 41.0 fF of wire and ``_06643_/A`` at 346.2
ps of slew at SS against 320 ps. It is the same fault as the first
round's, on the mirrored net. The second-round line prints its slacks as
0.0 ps because the stage reads the slack in seconds and formats it as
picoseconds. The same units make the stage's pass-through test, which
compares the slack with the 35 ps setup margin, always false, so the
stage never skips its repair. Neither changed this run, whose slack after
the tap balance (24.0 ps) was under the margin. Both were noticed after
the run and are left as they are.

.. list-table::
   :header-rows: 1

   * - Stage (rel-top)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - clock tree
     - -12.2
     - +9.3
   * - global route
     - -34.0
     - -0.5
   * - detailed route
     - +19.9
     - +8.5
   * - tap balance
     - +24.0
     - +7.9
   * - ECO, two rounds
     - +17.4
     - +8.3
   * - final
     - +21.2
     - +8.3

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - pass in all four sessions: func SS setup +3.8 ps (at
       ``u_lane1/u_requant.code1[3][6]/D``), func FF hold +1.9 ps, shift FF
       hold +3.5 ps, shift SS hold +26.0 ps; the slew behind every lane
       input within the lane's own figure and every lane output within 5
       fF
   * - Clock report
     - pass: skew 97.6 ps, insertion 545.9 ps at SS; taps 225.8 to 230.7
       ps; 75.7 ps and 346.5 ps at FF (*Clock report of the release run*)
   * - Partition checks
     - fail: lane utilization 52.1% (52.15%) against 52%; top hold
       buffers 7.80% (1,499) and lane 3.51% (3,902) pass; channels 8.208
       um; no SLVT cell
   * - Scan shift
     - pass: 9,272 lane scan flops in 4 chains; 2,331 top scan flops on
       chain 16 and 16 lane chains through the stand-in lanes
   * - Four-state simulation
     - pass
   * - Hand-off views
     - pass: every view present, lane pins match the netlist

Sign-off
~~~~~~~~

The strip's sign-off in the clone (signoff-top-7) ended::

    SIGNOFF OPEN waxwing_cmp (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail slew/func/SS: 1 pins over; worst _06643_/A 0.3462 ns (at most 0.32)

Setup +18.6 ps at SS, hold +8.3 ps at FF, static drop 1.67%, power 318.4
mW, 12,329 placed cells, DRC and LVS clean (the top's deck on 210 of
1,050 windows), mutants 30 of 30 and 19 of 20. Every lane pin is within
the limit of the lane's view. The electrical check is open rather than
failed because it stands in the pending list. ``make signoff`` ended::

    lane: SIGNOFF PASS cmp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    top: SIGNOFF OPEN waxwing_cmp (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make signoff: failed: partition-checks

The whole run took 6 hours 30 minutes from the lane's synthesis to the
end of the strip's sign-off, beside trials on the same machine.

Result
~~~~~~

The run does not sign the design off, because the strip's electrical
check is open on one pin and the lane's utilization misses 52%. Release
1.0 is therefore not declared. The lane's utilization is a target that
four attempts have missed (*Lane closure runs*). The pin is the second of
its kind after an ECO round, and the ECO now keeps BUFx2 out of its
repair (*Lane pins and hold cells at the top*, run eco-top-8), which the
next clean run must confirm.
