Lane closure runs
=================

These runs take the lane of the clean-checkout build (eco-3, judged by
signoff-2) through the fixes for its four open items: setup at SS, the
slew of one clock-gate enable, the clock slew at TT and the utilization.
They ran through make on the RTL of commit 1508d8a and the synthesis of
run synth-3, which is unchanged, with 4 threads and 8 for detailed route
and the ECO. The flow of commit dcfadc4 made runs place-7 to eco-4.

Causes
------

Setup. The worst path of signoff-2 (-2.6 ps) runs from
``u_config.g_active[13].threshold[1]`` through 16 cells of the
requantizer's segment compare to ``u_requant.step1[5][1]``. Its logic and
wire fit the period. The loss is clock skew: the launching register sits
behind a clock gate and two more levels of its gated subtree and was
clocked at 301.7 ps, the capturing one at 260.3 ps::

    0.2949 ^ clkbuf_2_2_0_u_config.g_active[13].segment_clock/Y (BUFx12_ASAP7_75t_L)
    0.3017 ^ u_config.g_active[13].threshold[1]/CLK (SDFHx1_ASAP7_75t_L)
    ...
    1.2013 ^ u_requant.step1[5][1]/CLK (SDFHx1_ASAP7_75t_L)
    -0.0026   slack (VIOLATED)

The ECO's setup repair stopped on RSZ-0074 and went on by sizing alone,
which left the last 2.6 ps.

Clock slew at TT. The worst pin, ``u_transpose.g_slot[3].bank[0][0]/CLK``,
is one of 12 flops on a leaf whose ``BUFx12`` stood at (86.9, 83.7) um,
about 43 um from the centre of its flops at (57 to 65, 60 to 73) um. The
tree builder had left it at a branch point of the gated subtree's H-tree.
The net carried 17.7 fF of wire, and the slew at its far end read 97.5,
93.8 and 93.9 ps at SS, TT and FF: the wire, not the driver, sets it. 80
leaves of the lane stood more than 10 um from the centre of their sinks.
The flow loaded only SS and FF, so nothing read the limit, which the
specification sets at TT.

Utilization. The partition check counted 52.03% after the ECO: the tree,
hold repair and the ECO had added more than the floorplan allowed for.

Fixes
-----

- The core is one 0.432 um grid step wider: 135.648 x 136.08 um (18,459
  um2), die 137.376 x 138.24 um (18,991 um2, goal 19,000 um2).
- TT is loaded from the clock tree on. Every clock pin is held to 60 ps
  (``set_max_transition -clock_path``), the tree builder's wire segments
  are characterized to that slew, and levels are balanced across clock
  gates (``-balance_levels``). After the tree, each leaf buffer more than
  10 um from the centre of its sinks is moved there (83 moved in cts-4).
- Setup is repaired at global route with a margin of 10 ps, and in the
  ECO with 3 ps. The ECO repairs slew with a 10% margin.
- Each stage reports the worst clock pin slew at SS, TT and FF.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Worst clock slew SS / TT / FF (ps)
     - Notes
   * - place-7
     - detailed placement
     - -0.4
     -
     -
     - wider core
   * - cts-4
     - clock tree, repair
     - -8.6 (TNS -178.8)
     - +2.0
     - 70.1 / 51.1 / 41.8
     - 83 leaves moved, 2,864 hold buffers (2,760 in cts-3)
   * - grt-6
     - global route, repair
     - +1.4
     - -18.9 (TNS -1,898)
     - 86.9 / 70.1 / 62.1
     - 1,021 cells resized (762 by threshold), 487 hold buffers
   * - route-5
     - detailed route, extracted
     - +2.1
     - -15.1 (TNS -881)
     - 79.5 / 62.2 / 54.0
     - 0 routing violations
   * - eco-4
     - ECO, detailed route, extracted
     - +3.8
     - +0.6
     - 61.7 / 43.8 / 36.8
     - 551 hold buffers, one SRAM on its own clock buffer, 0 routing
       violations
   * - signoff-3
     - sign-off of eco-4
     - +3.8
     - +0.6
     - TT 43.8 (limit 60)
     - SIGNOFF PASS, 28 checks passed

The hold figures after global route count nets that the second global
route left without a route to some pins (EST-0026, also in grt-5), so
they read the repaired hold buffers with no wire. After detailed route
hold is -15.1 ps at FF, which the ECO repairs.

At route-5 the setup margin held: +2.1 ps where run eco-3 entered its
ECO at -9.2 ps. The worst clock-gate path of signoff-2 is gone from the
list. The new worst paths run from ``u_input.head_data`` into the
requantizer, again with the capturing register about 40 ps earlier than
the launching one. Balancing levels did not even out the tree: at cts-4
the registers behind clock gates averaged 328.8 ps and the others 332.1
ps, over a spread of 308.1 to 364.5 ps.

One clock pin is over the limit at TT after route, ``u_store.rd_data[127]/CLK``
at 62.2 ps (no other is above 55 ps). Its leaf, ``clknet_leaf_103_clk_regs``,
drives four requantizer flops at (58 to 61, 78 to 80) um, the SRAM
``u_store.g_side[1].u_ram1`` whose clock pin is 25 fF, and this flop at
(61.1, 54.7) um, on the far side of the SRAM. The clock stage joins each
SRAM's clock pin to the leaf of its nearest flop. The ECO now gives an
SRAM whose leaf is over the limit at TT a buffer of its own, fed from the
leaf buffer's input; a trial on route-5 split exactly this one.

The SRAM clock pins also came later: 347.1 to 356.5 ps at SS after route,
against 305.8 to 313.2 ps in eco-3, with the lane's earliest register at
238.1 ps against 224.5 ps. That widens the lane's own spread from about
89 to 118 ps as the flow's latency report reads it (early and late
derates apart), which the flat skew pays for.

ECO and sign-off
----------------

The ECO (eco-4) split the one SRAM leaf over the limit, repaired two slew
pins with three buffers and hold with 551 buffers, and routed all 55,685
signal nets again from their guides, clean after the router's iterations.

Sign-off of eco-4 (signoff-3) ends **SIGNOFF PASS, 28 checks passed**,
the first for the lane. Its figures (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (eco-3)
     - signoff-3 (eco-4)
   * - Setup at SS
     - -2.6 ps
     - +3.8 ps
   * - Hold at FF
     - +5.3 ps
     - +0.6 ps
   * - Clock slew at TT
     - 93.8 ps, 22 pins over 60 ps
     - 43.8 ps
   * - Slew on ``u_config.g_active[0].u_gate.u_cell/ENA``
     - 327.6 ps against 320 ps
     - within the limit (electrical passes)
   * - Lane clock skew at SS
     - 46.4 ps
     - 70.5 ps
   * - Static drop
     - 0.69%
     - 0.86% (lane share 1%)
   * - Die, utilization
     - 18,931 um2, 52.03%
     - 18,991 um2, 52.15%
   * - Power on the workload
     - 41.5 mW
     - 41.5 mW

What this leaves open:

- Utilization went up, not down. The wider core gave 59 um2, but the
  lane grew by about 53 um2: 560 more hold buffers (3,902 against 3,342,
  284.5 against 243.6 um2) and about 10 um2 of setup repair. The ECO's
  hold repair inserted 551 buffers where eco-3's inserted 23, because the
  routed hold at FF read -15.1 ps against -5.6 ps. The outline goal
  leaves no further grid step (137.808 um wide would be 19,050 um2). The
  partition check's row stays in the pending list.
- Hold at FF is +0.6 ps, although the ECO repaired with a 5 ps margin.
  Flat timing has read a block's hold a few picoseconds worse than the
  block alone, so the flat FF hold may miss with this lane.
- The lane's own clock skew grew from 46.4 to 70.5 ps, and its timing
  views give an insertion of 227.1 to 340.6 ps at SS (210.6 to 293.3 ps
  for eco-3 written the same way). That widens the flat skew.

A trial of the clock stage with a buffer of its own for every SRAM, fed
beside the leaf of its nearest flop (cts-5, not in the flow of this
commit), read the worst clock slew at cts 37.9, 28.3 and 25.4 ps at SS,
TT and FF against 70.1, 51.1 and 41.8 ps for cts-4, setup -7.4 ps (TNS
-144.7) against -8.6 ps (TNS -178.8), and the SRAM clock pins 348.9 to
353.6 ps against 353.9 to 362.6 ps. The latest sink at cts-5 is a
configuration register behind a clock gate (364.5 ps), so the SRAMs are
not what sets the lane's spread there.

Its global route (grt-7) read setup -5.9 ps (TNS -11.9) and hold -5.1 ps
at FF (TNS -14.1), against +1.4 and -18.9 ps for grt-6, with 197 hold
buffers at this stage against 487, and the worst clock pin slew 49.2,
43.6 and 41.2 ps at SS, TT and FF against 86.9, 70.1 and 62.1 ps. The
SRAM clock pins read 358.8 to 365.0 ps. The trial was stopped in detailed
routing to free the machine for the top, so its routed hold and
utilization were not read.

Area and spread trials
----------------------

These trials start from the placement of place-7 in build folders of
their own, each with a change to the clock stage, and are judged at the
clock tree and global route against cts-4 and grt-6.

Where the hold buffers go. A listing of the 3,902 hold buffers of eco-4
by the pin that each chain ends on gave 2,530 on scan inputs of flops
(``SDFH/SI``), 68 on SRAM write data and the rest spread over logic
inputs. Every one is a ``BUFx2`` (0.073 um2), because the kit's list of
cells not to use bars every ``xp`` cell, the hold cells ``HB1xp67`` to
``HB4xp67`` among them. The clock stage inserts most of them (2,864 for
2,331 endpoints in cts-4, with 10 ps of margin).

Where the spread comes from. The register clock pins of eco-4 at SS,
grouped by the clock gate above them (if any), showed that the lane's
spread of 279 to 357 ps comes from both ends. The plane store's two state
gates (262 registers at 279 to 287 ps) and the transpose's holding gate
(640 registers, 280 to 316 ps) are early, and four active-table gates
(335 to 338 ps on average) and the SRAM clock pins (351 to 357 ps) are
late, against a median free register at 316 ps.

- cts-6 padded early gates and moved late gates one tree level up, in
  three rounds read from placement estimates. The offsets swung from
  -26 to +25 ps between rounds on gates that had not been touched,
  because each move shifts the load on shared tree nets, and the result
  at global route was worse than grt-6 (hold at FF -9.7 ps, TNS -190.3
  ps before repair, against -7.4 and -26.6). It was stopped there and
  is not in the flow.
- cts-7 and grt-9 give each SRAM a buffer of its own beside its clock
  pin, fed from the tree above its nearest flop's leaf, moved up one
  level at a time until the pin is 25 ps before the median register at
  placement. The SRAM pins read 268.6 to 319.9 ps at the clock stage
  against 353.9 to 362.6, and 297 to 349 ps at global route. The clock
  stage inserted 2,562 hold buffers against 2,864, and the lane's cell
  area at global route was 9,559 um2 against 9,585 um2.
- cts-8 and grt-10 add the smallest hold cell, ``HB1xp67`` (0.058 um2,
  a fifth smaller than ``BUFx2``), to the cells that hold repair may use,
  on top of cts-7. The clock stage inserted 2,479 hold buffers, all of
  that cell, and the cell area was 9,464 um2 after the tree and 9,512 um2
  after global route, 73 um2 less than grt-6. Setup at global route was
  -34.1 ps on two SRAM write-data pins, each driven by an ``HB1xp67``
  through 15 fF of wire (341 ps of slew, 184 ps of delay): the hold cell
  is too weak to drive a long net, which the ECO's slew repair has to
  resize.

.. list-table::
   :header-rows: 1

   * - Run
     - Cell area after the tree (um2)
     - Hold buffers in the tree stage
     - Cell area at global route (um2)
     - Setup SS / hold FF at global route (ps)
   * - cts-4, grt-6
     - 9,530
     - 2,864
     - 9,585
     - +1.4 / -18.9
   * - cts-7, grt-9
     - 9,507
     - 2,562
     - 9,559
     - -3.8 / -8.1
   * - cts-8, grt-10
     - 9,464
     - 2,479
     - 9,512
     - -34.1 / +2.7

cts-8 went on through detailed route (route-6): setup -13.3 ps at SS
(TNS -153.8 ps), hold +5.4 ps at FF, worst clock pin slew 43.0, 35.9 and
33.6 ps at SS, TT and FF, and no routing violations, against +2.1 ps,
-15.1 ps and 79.5, 62.2 and 54.0 ps for route-5. The SRAM clock pins,
chosen on placement estimates, read 241.5 to 291.8 ps after extraction,
so two of them stood 38 ps before the lane's earliest register, which
would widen the flat skew. Its ECO (eco-5) repaired slew on two nets and
setup with 74 threshold swaps and was killed by the kernel for memory in
its detailed route, while the strip's own checks ran beside it, so its
routed utilization was not read.

cts-9 and grt-11 add only ``HB1xp67`` to the flow of eco-4, with the SRAM
clock pins joined to their flops' leaves as before. The clock stage
inserted 2,754 hold buffers for 2,333 endpoints, and global route 467:

.. list-table::
   :header-rows: 1

   * - Run
     - Cell area (um2)
     - Setup SS (ps)
     - Hold FF (ps)
   * - cts-4
     - 9,530
     - -8.6
     - +2.0
   * - cts-9
     - 9,482
     - -9.4
     - +2.5
   * - grt-6
     - 9,585
     - +1.4
     - -18.9
   * - grt-11
     - 9,532
     - -1.3
     - +3.6

At grt-11 the area is 53 um2 below grt-6 and 66.7 um2 below the 52%
line. The worst clock pin at TT is again ``u_store.rd_data[127]/CLK``
(60.2 ps), which the ECO splits off its SRAM as in eco-4.

grt-11 went on through detailed route (route-7: setup -12.3 ps, TNS
-77.9 ps, hold -1.3 ps at FF) and the ECO (eco-6: 4 slew buffers, 18
resized cells, 27 hold buffers, 0 routing violations). The lane ended at
9,534 um2, 51.65% of the core, against 9,625 um2 and 52.15% for eco-4,
with hold +3.8 ps at FF and the worst clock pin at TT 59.5 ps. Setup
stayed at -12.6 ps (TNS -22.9 ps) at SS, on the active-table registers
into the requantizer (``u_config.g_active[8].threshold[1]`` to
``u_requant.base1[1][11]``), the worst path of signoff-2, against +3.8 ps for
eco-4. The ECO did not reopen the placement around that path. Views and
sign-off were not run on eco-6.

The partition check counts cells, taps and macros over the core, which
is the design area that these reports print: 52% of the 18,459 um2 core
is 9,598.7 um2, and eco-4 ended at 9,625 um2 (52.15%).

Delay cells in the lane's clock stage
-------------------------------------

The top's clock stage now takes the delay cells for its first hold repair
(record *Lane pins and hold cells at the top*). The same change in the
lane's clock stage, from the placement of place-7 in a build folder of
its own (cts-10), took HB4xp67 for 2,190 of 2,197 hold cells and ended at
9,546 um2 of design area, against 9,530 um2 with 2,864 BUFx2 in the
clock stage of eco-4. Setup read -9.1 ps at SS and hold +3.2 ps at FF. Most
of the lane's hold misses need less delay than one BUFx2 gives, so a
larger cell only adds area there, while the top's register file inputs
need several. The trial was stopped after its clock stage and is not in
the flow.
