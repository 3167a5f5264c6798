Scan order on the clock tree
============================

Release 1.0 missed the lane's utilization by 26.3 um2 (52.15% against
52%). Most of its 3,902 hold buffers sat on scan steps, because global
placement cut and ordered the chains before the clock tree existed. These
runs order the chains again inside the clock stage, on the built tree and
ahead of the first hold repair (``flow/scan_order.tcl``, called from the
lane's clock stage). They start from the placement of the release 1.0 run
(rel2-lane, the same database as place-7) in a build folder of their own,
at the pinned thread counts of this commit: 4, and 14 for detailed route
and the ECO. They are judged against cts-4, grt-6 and eco-4, whose
databases the release 1.0 run reproduced.

Cause
-----

``make hold-report-lane`` follows each string of hold buffers to the first
pin that is not one of them and reads the worst FF hold path through the
rest. On the release 1.0 run's databases::

    hold buffers 5_cts: 2864 (208.8 um2), 2054 on scan inputs, 56 on SRAM data, 754 on other logic, 0 on ports
    hold buffers 6_grt: 3351 (244.3 um2), 2297 on scan inputs, 58 on SRAM data, 996 on other logic, 0 on ports
    hold buffers 8_eco: 3902 (284.5 um2), 2411 on scan inputs, 70 on SRAM data, 1421 on other logic, 0 on ports

The earlier listing of eco-4 (record *Lane closure runs*) gave 2,530 on
scan inputs, because it counted a string by the pin of its last buffer
rather than by the first pin behind it that is not a hold buffer.

A listing of the 9,268 steps of the old chains on the built tree, before
hold repair, split them by the clock net that the two flip-flops share:

.. list-table::
   :header-rows: 1

   * - Steps
     - Count
     - Median FF hold slack (ps)
     - Under the 10 ps margin
   * - within one leaf
     - 3,234
     - +18.9
     - 0
   * - between leaves of one parent buffer
     - 2,560
     - +16.5
     - 10
   * - between other leaves
     - 3,474
     - +8.3
     - 1,704

A step within a leaf keeps about 19 ps, clock to output and wire against
the SI hold time and the 8 ps uncertainty. Every step that leaves its
parent buffer loses the derate of the unshared branches and the spread of
the gated subtrees, and half of them need buffers.

The step
--------

The order is made after the tree is built and its leaf buffers are moved,
and before the stage's first hold repair. Its rules are written down in
the floorplan document (*Waxwing-CMP floorplan*, Scan). The hold estimate
of a step is fitted to the steps within one leaf (offset 18.9 ps from
3,233 steps). The stage's log of cts-11::

    chain cells 5_cts_placed: 0 hold buffers (0.0 um2) and 8 other cells (0.7 um2) between scan steps
    scan order: hold estimate offset 18.9 ps from 3233 steps within one leaf
    scan order: 6 buffers on the old chains removed
    scan steps func chain 0: 2830 flops, 364 leaf changes, 127 parent changes, longest step 42.7 um, ends 56.3 and 56.6 um from the pins, FF hold worst -12.2 ps, 40 under 10 ps, 0 untimed
    scan steps func chain 1: 2830 flops, 352 leaf changes, 41 parent changes, longest step 42.9 um, ends 2.1 and 2.3 um from the pins, FF hold worst -26.8 ps, 5 under 10 ps, 0 untimed
    scan steps func chain 2: 2830 flops, 337 leaf changes, 28 parent changes, longest step 87.2 um, ends 21.0 and 21.3 um from the pins, FF hold worst -17.5 ps, 7 under 10 ps, 0 untimed
    scan steps func chain 3: 782 flops, 125 leaf changes, 74 parent changes, longest step 23.9 um, ends 116.4 and 116.4 um from the pins, FF hold worst -2.0 ps, 15 under 10 ps, 0 untimed
    scan steps shift chain 0: 2830 flops, 364 leaf changes, 127 parent changes, longest step 42.7 um, ends 56.3 and 56.6 um from the pins, FF hold worst 11.7 ps, 0 under 10 ps, 2273 untimed
    scan steps shift chain 1: 2830 flops, 352 leaf changes, 41 parent changes, longest step 42.9 um, ends 2.1 and 2.3 um from the pins, FF hold worst -26.3 ps, 5 under 10 ps, 0 untimed
    scan steps shift chain 2: 2830 flops, 337 leaf changes, 28 parent changes, longest step 87.2 um, ends 21.0 and 21.3 um from the pins, FF hold worst -17.0 ps, 7 under 10 ps, 0 untimed
    scan steps shift chain 3: 782 flops, 125 leaf changes, 74 parent changes, longest step 23.9 um, ends 116.4 and 116.4 um from the pins, FF hold worst 15.2 ps, 0 under 10 ps, 749 untimed

67 of 9,272 scan inputs are under the repair margin at FF in ``func``,
against 1,714 in the order of placement. The worst steps were not
listed one by one; the first step of a chain starts at its ``scan_in``
port, whose hold budget counts from the mean clock arrival, and on the
old order that step read -25.1 ps on chain 1. The 87.2 um step of chain 2
is its last: the walk
ends in the east of the lane and the last flip-flop stands beside
``scan_out[2]``. In ``shift`` the gated flip-flops are untimed in the
flow's OpenSTA (a test enable held at 1 passes no clock there), which
sign-off times.

The chain ends lie closer to their pins than in release 1.0 but for chain
0, whose first flip-flop is 56.3 um from ``scan_in[0]`` against 43.8 um:

.. list-table::
   :header-rows: 1

   * - Chain
     - First, last flop to its pin, 1.0 (um)
     - First, last flop to its pin, cts-11 (um)
   * - 0
     - 43.8, 11.1
     - 56.3, 56.6
   * - 1
     - 9.5, 30.8
     - 2.1, 2.3
   * - 2
     - 44.4, 53.0
     - 21.0, 21.3
   * - 3
     - 144.0, 140.2
     - 116.4, 116.4

Clock stage and global route
----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Design area (um2)
     - Hold buffers (scan, SRAM, logic)
     - Setup SS (ps)
     - Hold FF (ps)
   * - cts-4
     - 9,530
     - 2,864 (2,054, 56, 754)
     - -8.6
     - +2.0
   * - cts-11
     - 9,390
     - 926 (70, 52, 804)
     - -9.2
     - +3.6
   * - grt-6
     - 9,585
     - 3,351 (2,297, 58, 996)
     - +1.4
     - -18.9
   * - grt-12
     - 9,436
     - 1,265 (98, 53, 1,114)
     - -22.4
     - -9.2

The clock stage found 685 hold endpoints against 2,331 and inserted 926
buffers against 2,864. At global route the design area is 149 um2 below
grt-6 and 122 um2 below the 9,558 um2 at which a candidate may go on to
detailed route. The chain nets carry 104 hold buffers (7.6 um2) and 95
other repair cells (7.9 um2) at grt-12, against the 26.3 um2 that the lane
had to recover.

Setup at grt-12 is -22.4 ps (TNS -374.9 ps) against +1.4 ps. Both runs'
setup repair ended at +10 ps on the first global route. The loss came
with the second global route after hold repair, on the requantizer's
segment compare (``u_input.head_data[16]`` to
``u_requant.base1[1][9]``). A fresh global route of each database read
the same path at -11.5 ps in grt-12 against +10.9 ps in grt-6: the
capturing leaf came 15 ps earlier, because the global route of one tree
branch (``clkbuf_2_2_0_clk_regs``) changed from 61.2 ps to 43.4 ps of
delay, and the launching flip-flop's output buffers were slower. Congestion
and wire length are the same in both (30.45% and 30.31% of the routing
resources, 414,449 and 414,618 um), and the launching register's output
carries 2.2 fF, so the chain's own wire is not the cause. The same class
of path, from the input and active-table registers into the segment
compare, was the one that eco-6 left at -12.6 ps.

Detailed route
--------------

grt-12 went on to detailed route (route-8) at 14 threads. The router ran
its first iteration in 7 min 52 s against 13 min 59 s at 8 threads in
route-5, and the stage took 42 minutes against 72::

    [INFO DRT-0267] cpu time = 06:27:40, elapsed time = 00:35:30, memory = 18071.47 (MB), peak = 20386.59 (MB)
    7_route: 0 routing violations, see build/flow/cmp_lane/7_route.drc.rpt

Setup at SS read -14.9 ps (TNS -239.6 ps) and hold at FF -8.5 ps (TNS
-25.4 ps), against +2.1 ps and -15.1 ps for route-5. Every one of the ten
worst setup paths runs from ``u_input.head_data[16]``,
``u_input.head_data[48]`` or an active-table register into the segment
compare.

ECO
---

route-8 went on to the ECO of this commit's flow (eco-7): 9 slew buffers,
46 resized cells, 49 hold buffers, setup repaired to +3.6 ps on route-8's
extraction. The ECO routes every signal net again from its guides, and
that took 38 minutes at 14 threads against 80 at 8::

    eco: 103 cells new, resized or moved; wires of 53619 nets destroyed
    [INFO DRT-0267] cpu time = 06:28:15, elapsed time = 00:38:07, memory = 19010.00 (MB), peak = 22400.21 (MB)
    hold buffers 8_eco: 1314 (95.8 um2), 99 on scan inputs, 53 on SRAM data, 1162 on other logic, 0 on ports
    chain cells 8_eco: 106 hold buffers (7.7 um2) and 96 other cells (8.0 um2) between scan steps
    8_eco: 0 routing violations, see build/flow/cmp_lane/8_eco.drc.rpt

.. list-table::
   :header-rows: 1

   * - Run
     - Design area (um2)
     - Utilization
     - Setup SS (ps)
     - Hold FF (ps)
     - Clock pin slew at TT (ps)
   * - eco-4
     - 9,625
     - 52.15%
     - +3.8
     - +0.6
     - 43.8
   * - eco-7
     - 9,441
     - 51.15%
     - -9.0 (TNS -26.7)
     - +0.7
     - 57.2

The area is recovered: 184 um2 below eco-4 and 158 um2 below the 52%
line, counted as the partition check counts it (cells, taps and macros
over the 18,459 um2 core). Setup is not. The new routes read the
segment compare 12.6 ps worse than the repair's view, as eco-6 did
(+3.5 ps before its routes, -12.6 ps after), and hold lost 4.3 ps (+5.0
to +0.7 ps).

Two ways out were tried on route-8:

- eco-8 routed again only the nets of the 103 changed cells (193 nets)
  and kept every other wire, so that the untouched nets keep the
  parasitics that the repair was made on. The router still worked the
  whole lane, 7 minutes an iteration at 12 threads (1,664 and 588
  violations after the first two), and stopped in its third on DRT-1231
  at two pins that the ECO had not touched
  (``u_config.g_active[4].code[7]/D``, ``u_transpose.holding[3][53]/D``),
  as in eco-2. It was stopped there: it was no faster than a full route
  and, by eco-2, each retry finds new pins. A first attempt at 3 threads
  beside eco-7 had been stopped when the two held 41 of the machine's 47
  GB.
- eco-9 keeps the full route and repairs with the drift as margin: setup
  with 15 ps in place of 3 and hold with 8 ps in place of 5. The repair
  reached +15.0 ps (146 resized cells, 58 pin swaps) and +8.0 ps (100
  hold buffers); after the full route::

      eco: 249 cells new, resized or moved; wires of 53619 nets destroyed
      [INFO DRT-0267] cpu time = 06:22:18, elapsed time = 00:32:50, memory = 19112.05 (MB), peak = 22305.81 (MB)
      hold buffers 8_eco: 1365 (99.5 um2), 101 on scan inputs, 54 on SRAM data, 1210 on other logic, 0 on ports
      chain cells 8_eco: 108 hold buffers (7.9 um2) and 96 other cells (8.0 um2) between scan steps
      8_eco: 0 routing violations, see build/flow/cmp_lane/8_eco.drc.rpt

.. list-table::
   :header-rows: 1

   * - Run
     - Design area (um2)
     - Utilization
     - Setup SS (ps)
     - Hold FF (ps)
     - Clock pin slew at TT (ps)
   * - eco-9
     - 9,446
     - 51.17%
     - -7.9 (TNS -19.2)
     - +4.0
     - 58.5

Hold now has 4.0 ps, against 0.6 ps in release 1.0, but setup lost 22.9
ps to the new routes and misses by 7.9 ps. The stage took 41 minutes.

eco-9 went on to its final database, GDS and views and to the lane's
sign-off (signoff-6), which read the pending list of commit 6947872, in
which the setup miss was not yet listed::

    FAIL  slack        35 of 36 items passed, 758 s
            fail setup/func/SS: -0.0079 ns (at least 0), u_config.g_active[15].threshold[1]/QN to u_requant.base1[0][4]/D; 7 of 18923 endpoints miss, by 0.01922 ns in all
    SIGNOFF FAIL cmp_lane (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: hold +4.0 ps at FF, clock pin slew 58.45 ps at
TT, static drop 0.88%, 41.4 mW, 53,290 placed cells against 55,800,
mutants 100%, DRC (40 of 196 windows) and LVS clean, the lock included.
Its ``--record`` rewrote ``runs/signoff.csv``, which was set back to the
release 1.0 figures. ``make scan-shift-lane`` on eco-9's final netlist::

    chain 0 on clk: 2830 flops, output true
    chain 1 on clk: 2830 flops, output true
    chain 2 on clk: 2830 flops, output true
    chain 3 on ring_clk: 782 flops, output true
    BENCH PASS 9272 scan flops in 4 chains

The top was not built on this lane, so flat timing, the flat skew, the
clock report, the lane pin slack and the top's scan shift were not run
on it.

Why the segment compare misses
------------------------------

The paths under 20 ps of setup slack at SS in eco-9, grouped by their
registers, with the mean late clock arrival at each end, as read with
OpenSTA on eco-9's database and SPEF by a query script that is not kept
in the repository::

     63 worst   -7.9 launch clk  332.8 capture clk  313.4  u_config.g_active[].threshold[]/QN -> u_requant.base1[][]/D
      5 worst   -4.3 launch clk  314.4 capture clk  318.8  u_input.head_data[]/QN -> u_requant.step1[][]/D
     15 worst   -2.1 launch clk  314.5 capture clk  319.9  u_input.head_data[]/QN -> u_requant.code1[][]/D
     23 worst   -0.6 launch clk  314.1 capture clk  312.9  u_input.head_data[]/QN -> u_requant.base1[][]/D
     47 worst    5.2 launch clk  332.0 capture clk  322.8  u_config.g_active[].threshold[]/QN -> u_requant.code1[][]/D
     21 worst    5.5 launch clk  332.9 capture clk  320.7  u_config.g_active[].threshold[]/QN -> u_requant.step1[][]/D

The active-table registers behind their sixteen gates are clocked about
20 ps after the requantizer registers that they feed, and the worst path
(``u_config.g_active[15].threshold[1]`` to ``u_requant.base1[0][4]``)
launches at 331.2 ps and captures at 274.7 ps. The compare's logic fits
the period with that skew only while the routes are kind, so every full
route moves it by 12 to 23 ps either way. The next step is to bring the
active-table gates earlier in the tree, at the clock stage. Hold from
those registers into the free tree, which an earlier clock makes
tighter, was at least +35.0 ps at FF in cts-11 before repair, so about
20 ps can be taken.

A first attempt (cts-12, in a build folder of its own from the same
placement) fed the sixteen active-table gates from the input of the four
leaf buffers above them and removed those buffers::

    clock buffer clkbuf_leaf_6_clk removed, its gates now on its input
    active-table gates fed one level up: 4 leaf buffers above them

The active tables' mean early FF arrival moved only from 201.0 to 198.8
ps against 184.9 ps for the free registers, because the net above now
drives the gates over the wire that the leaf buffers had driven. Setup at
the clock stage stayed at -9.2 ps (TNS -149.8 ps against -130.8 ps). The
run was stopped after its clock stage, and the change is not in the flow.

The tree itself showed the cause. Above the gates, the tree builder had
padded the gates' branches to its estimate of the latency below them:
all sixteen active-table gates pass ``delaybuf_6_clk`` and
``delaybuf_7_clk``, and twelve of them also ``delaybuf_5_clk``. On eco-9
the registers of those twelve were clocked 331.6 to 341.0 ps at SS, those
of the other four 298.7 to 320.5 ps, and the requantizer's ``base1``
registers 313.3 ps on average (306.2 to 322.6 ps).

The clock stage now takes out a delay buffer of the builder that some
active-table gates pass and others do not, with nothing else below it
(cts-13, same placement, build folder of its own)::

    clock delay buffer delaybuf_5_clk taken out above 12 of 16 active-table gates

At the clock stage the twelve gates' registers moved about 23 ps earlier
on placement estimates, to the requantizer registers' mean. Global route
(grt-14) then read:

.. list-table::
   :header-rows: 1

   * - Run
     - Design area (um2)
     - Hold buffers (scan, SRAM, logic)
     - Setup SS (ps)
     - Hold FF (ps)
   * - grt-6
     - 9,585
     - 3,351 (2,297, 58, 996)
     - +1.4
     - -18.9
   * - grt-12
     - 9,436
     - 1,265 (98, 53, 1,114)
     - -22.4 (TNS -374.9)
     - -9.2
   * - grt-14
     - 9,427
     - 1,250 (105, 52, 1,093)
     - -4.1 (TNS -11.6)
     - +1.4

The worst active-table path is now at +0.7 ps, and the six endpoints
under zero start at ``u_input.head_data[48]`` and ``[95]``. grt-14 was
not taken further in this session: detailed route, the ECO and sign-off
on it are the next runs.

Hold buffers by clock group
---------------------------

The hold buffers that end on logic at grt-12, by the groups of the
registers at the ends of their worst FF path::

    434  u_transpose.u_holding_gate -> sram
    338  u_transpose.g_slot[].u_gate -> u_transpose.u_holding_gate
    296  port -> free
     19  free -> sram
     11  u_store.g_state[].u_gate -> free
      8  u_config.u_density_active_gate -> free
      6  free -> free
      2  port -> u_transpose.u_holding_gate

Two classes come from the lane's own clock spread:

- The transpose's slot registers (mean FF arrival 179.2 ps) feed the
  holding register (184.5 ps). A trial on cts-11's ordered tree, before
  hold repair, put a ``BUFx4`` ahead of the eight slot gates: the slot
  to holding paths went from 92 endpoints under the margin (worst -2.0
  ps) to none (worst +13.7 ps), but the paths from the free tree into the
  slot registers went from none (worst +12.7 ps) to 104 (worst -5.8 ps).
  The slot registers sit between the requantizer on the free tree and
  the holding register, and the gap on each side is smaller than any
  shift that clears the other, so the gates were left as they are.
- The holding register into the SRAM write data, whose clock pins sit on
  the latest leaves. Moving the SRAM clock pins up the tree (grt-9)
  saved 26 um2 but put two SRAM pins 38 ps before the earliest register
  after route (route-6), and the flat skew of release 1.0 is 97.4 ps
  against 100 ps, so they were left as they are.

The 296 buffers from the input ports come from the lane's input budget
(hold counted from the mean clock arrival with no delay), not from the
tree.

Stage times
-----------

The lane's stages of these runs, as ``flow/timed`` wrote them to
``build/flow/stage_times.txt``, beside the same stages of the release 1.0
run (from its databases' times; 4 threads, 8 for detailed route and the
ECO):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 run (min)
     - These runs (min)
   * - clock tree
     - 17
     - 14 (cts-11, before the timer was added, from its log's times)
   * - global route
     - 21
     - 15.4 (grt-12)
   * - detailed route
     - 72
     - 42.1 (route-8, 14 threads)
   * - ECO
     - 82
     - 46.7 (eco-7) and 41.4 (eco-9), 14 threads

Most of the ECO's time is its detailed route of every signal net: 38.1
minutes in eco-7 against about 80 in the release 1.0 run. The top's
stages and both sign-off runs were not timed in these runs. Scaled by
thread count from the release 1.0 run they come to about 5.5 hours for
the whole ``make signoff``, which is an estimate until a release run
measures it.
