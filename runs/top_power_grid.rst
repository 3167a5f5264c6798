Top power grid trials
=====================

The sign-off run signoff-top-1 read a static drop of 4.66% on VDD (at
``u_fifo0.g_sram[1].u_sram.u_macro``) and 5.12% on VSS (at ``u_lane3``),
against the top's share of 2%. These trials looked for the cause and for a
grid that meets the share. They ran the flow's own drop analysis
(``flow/waxwing_cmp/drop.tcl``) on copies of the placed top of run
place-top-3, with every lane at 41.5 mW (the lane's sign-off power in
signoff-1) and the sign-off's sheet and via resistances. The grid was
ripped and rebuilt on the placed cells for each trial. No trial was routed
or run through the sign-off, so every figure here is an estimate.

Cause
-----

Rebuilt as it stands, the grid read 4.68% on VDD and 5.11% on VSS at the
same instances as the sign-off, so the analysis tracks it closely. The
top's own cells next to the lanes sit within 1 mV of the supply. The drop
is inside the lanes' and register files' pins:

- The analysis draws a lane's current at the middle of each of its M5
  supply pins (0.12 um wide, about 3.9 ohm per um). The nearest M8 strap
  of the same net crossed a pin 4.6 um from its middle, and with one
  layer's resistance set to zero at a time, the M5 pin alone gave 34.6 of
  the 35.8 mV at ``u_lane3``.
- At the register files the drop spreads over their M4 pins, the single M5
  strap across each file, M6, M7 and M8.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - VDD
     - VSS
     - M6 tracks blocked over an inner lane
   * - T0
     - grid as it stands
     - 4.68%
     - 5.11%
     - 348 of 2,160 (16.1%)
   * - T1
     - a 2.0 um M8 pair across the lanes' middle
     - 4.24%
     - 3.82%
     - 462 (21.4%)
   * - T3
     - narrow M8 straps every 8.64 um over the lanes, M8 and M9 mesh at
       10.8 um
     - 3.53%
     - 3.32%
     - 270 (12.5%)
   * - T4
     - T2 with M6 at the old pitch of 8.64 um
     - 2.25%
     - 2.24%
     - 314
   * - T5
     - T2 with M5 at the old pitch of 5.76 um
     - 2.04%
     - 1.91%
     - 314
   * - T2
     - lane M8 straps of their own (four 0.96 um straps across the pins'
       middle, 1.2 um pairs every 21.6 um above and below), strip mesh at
       10.8 um, M5 at 2.88 um, M6 at 4.32 um
     - 1.34%
     - 1.30%
     - 314 (14.5%)

Narrow straps (T3) lose because each stack gets fewer cuts. Each of the
denser M5 and M6 pitches in T2 is needed on its own (T4, T5).

Not taken yet
-------------

T2 is not in the flow. It was found after the sign-off run of this
session had started, and it was not routed:

- Its band of four straps across the lanes' middle fits where the
  analysis draws the lane's current. A lane's real current is spread over
  its pins, which the pairs every 21.6 um serve as before, so the band's
  gain rests on the analysis's model of a hardened block. A grid that is
  uniform over the lane should be tried against it.
- The denser M5 and M6 straps take about twice the tracks in the top
  region (from about 10% to 20% of M5 and 21% of M6), where the outer
  lanes' buses run on M6. Global and detailed route have not been tried.
- DRC of the 0.96 um straps at 0.5 um and their stacks has not been run.

The drop estimate in ``drop.tcl`` now gives M8 and M9 the sign-off's
0.401 ohm per square, and the setup's lane power is the lane's sign-off
figure.

Narrow M8 straps
----------------

Run signoff-top-2 then flagged the supply stacks from M8 into the lanes:
their M6 and M7 pads are as tall as the M8 strap (1.6 um), and the kit's
deck allows M6 at most 640 nm tall (M6.W.2), at no even multiple of 32 nm
(M6.W.3). Long M8 straps need 1.0 um spacing (M8.S.8), which T2's 0.5 um
spacing breaks. These trials keep every M8 strap at 0.608 um with 1.0 um
spacing and were run as the trials above (placed top of run place-top-3,
lanes at 41.5 mW, sign-off resistances, no routing):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - VDD
     - VSS
     - M6 tracks blocked over an inner lane
   * - a
     - lane M8 grids of their own: a band of three pairs across the pins'
       middle, pairs every 10.8 um; strip as T2 (M5 2.88, M6 4.32, mesh
       10.8)
     - 1.34%
     - 1.70%
     - 312 (14.4%)
   * - b
     - a with M5 and M6 at their old pitches (5.76, 8.64)
     - 3.53%
     - 3.32%
     - 312
   * - c
     - a with five pairs in the band and pairs every 5.4 um
     - 1.34%
     - 1.65%
     - 648 (30.0%)
   * - n1
     - one M8 pattern over the whole strip, lanes included: a band of
       three pairs at the lanes' middle, pairs every 10.8 um; M5 2.88,
       M6 4.32, M7 10.8, M9 1.6 um straps every 10.8 um
     - 1.70%
     - 1.56%
     - 348 (16.1%)
   * - n2
     - n1 with pairs every 5.4 um
     - 1.64%
     - 1.26%
     - 636 (29.4%)
   * - n3
     - n1 with M6 at 8.64 um
     - 2.57%
     - 2.52%
     - 348

The worst points of b and n3 are register files (``u_fifo0`` and
``u_fifo3``), so the denser M5 and M6 straps in the strip serve the files.
Lane grids of their own (a, c) end their straps at the lanes' edges beside
the strip's straps, where the deck's M8 spacing was not worked out; n1 has
no such ends and blocks as many M6 tracks over a lane as the grid before
it. n1 is the flow's grid from commit 9cd3c80 on. In the clean-checkout
build (runs place-top-4 to eco-top-3) the top routed globally without
overflow and in detail to 0 violations. The sign-off (signoff-top-4) read
2.48% on VDD and 2.33% on VSS, against the estimate's 1.70% and 1.56%. Its
worst points are the register files' clock buffers in the top region
(``clk_fifo2_buffer`` and ``clk_fifo3_buffer``, near y = 119.5 um), which
the estimate on the placed top did not have, and whose tree is built
later. The next grid change belongs over those buffers.
