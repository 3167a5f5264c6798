Synthesis
=========

Both levels are synthesized by ``flow/synth.tcl`` (``make synth-lane`` and
``make synth-top``): Yosys with ``read_slang``, a flat generic pass,
register names taken from the signals they drive, flip-flops mapped to
``DFFHQNx1`` of the LVT flavor, and ABC mapping to RVT and LVT cells at a
941 ps target. The SRAMs are black boxes read from their Liberty, and at
the top the lane is a black box with the ports of its RTL. Cell counts are
read from ``synth_stat.txt`` in each block's build folder.

Lane
----

The synthesis of the lane RTL that the placement below used gave::

    54450 8.42E+03 cells
     6473  471.882   BUFx2_ASAP7_75t_L
      906   66.047   BUFx2_ASAP7_75t_R
     9274  2.7E+03   DFFHQNx1_ASAP7_75t_L
       77   20.208   ICGx1_ASAP7_75t_R
        4  1375.94   fakeram7_128x64
   Chip area for module '\cmp_lane': 8417.015660
     of which used for sequential elements: 2704.298400 (32.13%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
   * - Cells (buffers and ties included)
     - 26,000
     - 54,450
   * - Cells without ABC's buffers
     -
     - 47,066
   * - Flip-flops
     -
     - 9,274
   * - Clock gates
     -
     - 77
   * - Standard-cell area
     - 3,640 um2 (0.14 um2 a cell)
     - 7,041 um2, 6,503 um2 without buffers
   * - Flavors (cells)
     - RVT and LVT
     - 36,063 RVT, 18,383 LVT, no SLVT

An earlier version of the RTL, an hour before, gave 54,038 cells and
8,395 um2. The lane is twice the plan's estimate in cells and in area. The sign-off
limit (52,000 planned cells, at most 1.5 times that in the netlist) still
holds. The ABC buffers are removed before the floorplan, and placement
buffers again from real distances.

Synthesizing each unit alone, with the same script, shows where the
cells are. These are separate runs on each unit's own ports, so the sum is
only close to the lane's count:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - Cells
     - Area (um2)
   * - ``lane_input``
     - 600
     - 1,426
     - 185
   * - ``requant``
     - 7,000
     - 13,763
     - 1,526
   * - ``transpose``
     - 4,000
     - 4,256
     - 675
   * - ``plane_store`` (RAMs included)
     - 500
     - 1,572
     - 1,592
   * - ``plane_coder``
     - 5,000
     - 15,599
     - 1,947
   * - ``rice_stats``
     - 1,500
     - 2,385
     - 277
   * - ``bit_packer``
     - 5,000
     - 5,420
     - 597
   * - ``lane_output``
     - 500
     - 5,030
     - 616
   * - ``lane_config``
     - 2,500
     - 4,183
     - 676

The coder, the requantizer and the output queue are the largest
departures from the plan. In the unit runs, timed in OpenSTA at SS with no
wires, the coder missed 941 ps by 152 ps on a path of 22 gates from
``x1_data`` to ``x2_position`` (a prefix count built of XOR and MAJ cells),
and the requantizer met it by only 50 ps.

Coder width
-----------

``ONES_PER_CYCLE`` stays at 4. The count of 54,450 is far above the
26,000 of the plan at any coder width, because the requantizer, the coder's
read-ahead buffer and the output queues dominate, not the extractor. The
width is bounded from below by throughput: a block of ``N`` coded ones
holds its side for ``80 + floor((N - 1) / ONES_PER_CYCLE)`` cycles, so at
191 ones a width of 3 takes 143 cycles and 2 takes 175, against the 128
cycles in which the next block arrives. Both would stall the input on the
blocks of the workload run, whose goal is no stall at all. A width of 5 or
6 only adds cells. Widths 2 and 3 were synthesized later (runs synth-w2
and synth-w3, below); widths 5 and 6 were not. The lane's back-end units
were simulated at 2, 3 and 6 only in unit benches outside the repository.

Coder width in synthesis
~~~~~~~~~~~~~~~~~~~~~~~~

We synthesized the lane at ``ONES_PER_CYCLE`` = 2 and 3 at commit 18f1e49
(runs synth-w2 and synth-w3). Each run is ``make synth-lane`` with the
same script, settings and Liberty, with ``BUILD`` set to a folder outside
the checkout and ``LANE_RTL`` listing the lane's files with a copy of the
lane package first, in which only the width was changed. The RTL in the
repository stayed at 4. Both widths elaborated with no error and no
warning from ``read_slang``, and both netlists passed ``check -mapped``.
The width-4 column is synth-3, whose stamp matches the inputs at 18f1e49,
so ``make synth-lane`` still builds that netlist.

From ``synth_stat.txt`` of the two runs::

    synth-w2   52883  8177.35 cells
                9206  2684.47   DFFHQNx1_ASAP7_75t_L
               Chip area for module '\cmp_lane': 8177.349620

    synth-w3   54131 8.33E+03 cells
                9250   2697.3   DFFHQNx1_ASAP7_75t_L
               Chip area for module '\cmp_lane': 8327.071640

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-w2 (2)
     - synth-w3 (3)
     - synth-3 (4)
   * - Cells, the four SRAMs included
     - 52,883
     - 54,131
     - 54,310
   * - Standard cells
     - 52,879
     - 54,127
     - 54,306
   * - ABC's buffers (``BUFx2``)
     - 7,878
     - 8,147
     - 7,682
   * - Standard cells without ABC's buffers
     - 45,001
     - 45,980
     - 46,624
   * - Flip-flops
     - 9,206
     - 9,250
     - 9,282
   * - Clock gates
     - 77
     - 77
     - 77
   * - Area, SRAMs included (um2)
     - 8,177.3
     - 8,327.1
     - 8,360.9
   * - Standard-cell area (um2)
     - 6,801.4
     - 6,951.1
     - 6,984.9
   * - Standard-cell area without ABC's buffers (um2)
     - 6,227.1
     - 6,357.2
     - 6,424.9
   * - Cycles for a block of 191 coded ones (128 available)
     - 175
     - 143
     - 127

Synthesis is flat, so the stat output has one total per cell type and no
count per unit. The flip-flops keep the names of the signals they drive,
and counting them by instance name in ``synth.v`` gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops at 2
     - at 3
     - at 4
   * - ``lane_input``
     - 293
     - 293
     - 293
   * - ``requant``
     - 722
     - 722
     - 722
   * - ``transpose``
     - 1,466
     - 1,466
     - 1,466
   * - ``plane_store``
     - 397
     - 397
     - 397
   * - ``plane_coder``
     - 2,940
     - 2,982
     - 3,014
   * - ``rice_stats``
     - 364
     - 364
     - 364
   * - ``bit_packer``
     - 574
     - 576
     - 576
   * - ``lane_output``
     - 925
     - 925
     - 925
   * - ``lane_config``
     - 1,525
     - 1,525
     - 1,525

Only the coder and the packer change, by 76 flip-flops at most. The
coder's read-ahead buffer (1,024 flops of plane words and 392 of prefix
counts) and the output queues (768 flops) do not depend on the width.
Combinational cells carry ABC's names, so these runs cannot assign them to
a unit.

A width of 2 saves 1,427 cells (2.6%) and 183.5 um2 (2.2%) against 4, and
a width of 3 saves 179 cells and 33.8 um2. The lane stays about twice the
plan's 26,000 cells at every width. The width stays 4 for this release
because only at 4 does the lane keep pace with its input while coded
planes hold fewer than 192 ones, as the specification requires
(*Waxwing-CMP specification*, Cycle counts).

Not run: timing, simulation and placement at widths 2 and 3. A clean
elaboration does not show that the coder and packer work at those widths.

Top
---

With the lane as a black box the top gave::

     7851 5.51E+03 cells
      937   68.307   BUFx2_ASAP7_75t_L
       45    3.281   BUFx2_ASAP7_75t_R
     2327  678.553   DFFHQNx1_ASAP7_75t_L
        4        -   cmp_lane
       16  4.4E+03   fakeregfile_128x64

That is 7,831 standard cells (plan 11,000), 2,327 flip-flops and 1,107 um2
of standard cells, 1,035 um2 without ABC's buffers.

What was not run
----------------

Synthesis was run at the SS corner only, with no wire model. The unit
figures come from runs of each unit on its own and were not repeated after
later edits of the RTL.
