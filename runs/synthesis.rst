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
6 only adds cells. Synthesis at widths other than 4 was not run; the lane's
back-end units were simulated at 2, 3 and 6 only in unit benches outside
the repository.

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
