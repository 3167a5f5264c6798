Lane pins and hold cells at the top
===================================

Run signoff-top-5 (eco-top-6 on the lane of eco-4) failed only its
electrical check, on the lane pins, and the project's own checks on the
same build failed flat timing and the top's hold buffer share. These
runs fix the top's flow at those causes. They are ``make gds-top`` in the
working build on the lane of eco-4, with 4 threads and 8 for detailed
route, balance and the ECO: place-top-8 to grt-top-7 on the flow of
commit 7af6c6a with the delay cells free in every hold repair and without
``dont_touch`` (not committed), place-top-9 at commit 7af6c6a, and
place-top-10 to eco-top-7 at commit ffffc5b.

Causes
------

The sign-off's lines on eco-top-6::

    slew/func/SS        6 pins over; worst u_lane2/ring_clk 0.09322 ns (at most 0.03), u_lane1/ring_clk 0.08688 ns (at most 0.03)
    capacitance/func/FF 8 pins over; worst u_lane0/ring_out_data[6] 6.729 fF (at most 5), u_lane3/ring_out_data[29] 6.575 fF (at most 5)

The top's own timing of eco-top-6 named the drivers:

- ``ring_clk``: the branch buffer ``ring_clk_east`` (BUFx12) drove the
  ``ring_clk`` pins of lanes 2 and 3, 72 um to each side, with 20.8 fF of
  wire and 18.1 fF of pins.
- ``u_lane0/scan_in[1]`` and ``[2]``: a BUFx2 inserted by repair, 40 um
  away, drove 7.4 to 8.0 fF, 57.1 and 53.0 ps of slew against 40 ps.
- ``u_lane0/ring_out_data[6]``: the lane pin drove 5.46 fF of wire to a
  repeater 22 um away. Repair judged such nets from the placement
  estimate, which reads 20 to 40 um of wire as under 5 fF.

A count of the top's 2,916 hold buffers by the first cell or pin that
each one reaches through buffers and inverters: 1,815 delay register file
inputs (``wdata_in`` 1,638, address, mask and enable pins the rest), 475
lane ``s_axis_tdata`` pins, 173 lane ring inputs and 137 scan inputs of
the top's own flops. The register files need 50 ps of hold at every
corner, and every hold buffer was a BUFx2, because the kit's list of
cells not to use bars every xp cell and with them the delay cells
HB1xp67 to HB4xp67.

Flat timing had missed setup by 18.5 ps on the path from ``scan_in[1]``
into lane 0, which the top's own view met by 14.3 ps (32.8 ps apart).
23 of the top's endpoints lay within 30 ps of their limit.

Fixes
-----

Commit 7af6c6a, with ffffc5b:

- The clock stage puts a tap (BUFx12, as for ``clk``) beside each lane's
  ``ring_clk`` pin, fed by the two branch buffers.
- The placement stage puts a BUFx4 beside every lane pin whose net
  reaches more than 15 um, after the port buffers and ahead of repair
  (310 pins). The ECO runs the same step before its repair.
- The clock stage's first hold repair may use the delay cells, and a
  second pass with the usual buffers repairs what they left. The resizer
  took HB4xp67 for the whole repair.
- Setup is repaired with a margin of 35 ps at global route and in the
  ECO, to cover the 32.8 ps between flat timing and the top's view.
- Setup repair keeps its buffers (``-skip_buffer_removal``) at every
  stage, since the clock stage's repair had removed the new buffers
  beside lane 0's scan inputs (commit ffffc5b).
- Flat timing compares the slew that it reads at the cells behind each
  lane input pin with the slew that the lane's views session reads at
  the same cells with the pin at its stated ``max_transition``. The
  views session writes those figures beside each view. Before, the slew
  at those cells was compared with the limit at the pin, so the lane's
  own wire from its pin counted against the top (the clock pins read 38
  ps at FF against 21 ps).

Trials that are not in the flow
-------------------------------

- cts-top-6 and grt-top-7: the delay cells free in every hold repair.
  The clock stage inserted 1,042 HB4xp67 and 17 BUFx2 where the flow had
  inserted 2,207 BUFx2, but global route inserted none and left 959 hold misses
  (-22.7 ps at FF), since no path near its setup limit could take the
  70 ps that HB4xp67 adds at SS. Hence the second pass with BUFx2.
- place-top-9: the new lane pin buffers marked ``dont_touch``. The
  placement stage stopped in ``repair_design``::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_lane3_scan_en_buffer/A' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

- grt-top-9: repeaters every 50 um on every two-pin net along the bands
  above and below the lanes (307 on 272 nets), in a build folder of its
  own from the global placement of place-top-10. The path from
  ``scan_in[1]`` into lane 0 took 322 ps of the top's wire with nine
  stages of 24 to 44 ps, against 312 ps with four stages before, and
  setup read -39.9 ps at global route against -34.0 ps (grt-top-8). The
  clock stage of that trial read -15.6 ps against -12.2 ps. Global route
  keeps these nets on the lower layers in the band (no net is routed as
  timing-critical, to keep the trunk on M6 and M7), so more repeaters
  only split the same wire. Not adopted.

The strip at commit ffffc5b (eco-top-7)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage (run)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - placement (place-top-10)
     - +2.6
     -
     - 310 lane pin buffers
   * - clock tree (cts-top-7)
     - -12.2
     - +9.3
     - 1,040 HB4xp67 hold cells and 17 BUFx2 (eco-top-6: 2,207 BUFx2)
   * - global route (grt-top-8)
     - -34.0
     - -0.5
     - ``u_lane0/scan_in[1]``; no overflow
   * - detailed route (route-top-8)
     - +19.9
     - +8.5
     - 0 violations, 29 minutes
   * - tap balance (balance-top-8)
     - +24.0
     - +7.9
     - taps 217.7 to 222.5 ps at SS, 2 pads
   * - ECO (eco-top-7)
     - +17.2
     - +8.3
     - 35 buffers on 29 slew misses, 10 cells resized, 74 nets rerouted,
       0 violations
   * - final
     - +21.3
     - +8.3
     - 1,499 hold buffers

The top's own timing of route-top-8 reads ``u_lane2/ring_clk`` at 20.8
ps, ``u_lane0/scan_in[1]`` at 7.6 ps and ``u_lane0/ring_out_data[6]`` at
16.5 ps of slew at SS, and no lane pin over its load limit.

Weak buffers in the ECO's repair
--------------------------------

The ECO of the first release run (*Release runs*) ran a second round for the one
slew miss that its first round had left, as the first round of eco-top-7
had left one. Each time the pin over its limit was fed by a BUFx2 that the
round's own ``repair_design`` had inserted in the channel beside an outer
lane, to drive a net of 140 um across the inner lane on M6 to the top
region: ``wire9529`` in eco-top-7 (40.0 fF of wire, 342.8 ps at
``_07884_/A``) and ``wire9555`` in the release run's second round (41.0 fF,
346.2 ps at ``_06643_/A``). The ECO now keeps BUFx2 out of its design
repair (commit 97c4490). Run eco-top-8 is that ECO on the tap balance of
the release run, in a build folder of its own. Its first round inserted
37 buffers on 29 slew misses and rerouted 76 nets, and the extracted
database then read no slew or load miss, so no second round ran::

    ss max worst 17.2 total 0.0
    ff min worst 8.4 total 0.0

The final stage and the GDS were then run on eco-top-8 with the stage
scripts of commit 97c4490, in a build folder of their own beside the lane
of eco-4, and the sign-off read the result (signoff-top-8). Its electrical
check, run first on its own, found nothing under the pending row of the
slew miss::

    FAIL  electrical   13 of 14 items passed, 188 s
            fail pending/*: nothing fails under the pending row waxwing_cmp:electrical: remove the row

The row was removed (commit 0b995d1) before the second release run
started. The whole sign-off then ended::

    SIGNOFF FAIL waxwing_cmp (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Both failures come from the folder, not from the strip. No lane sign-off
had run in it, so the levels check found no report of the lane's own. The
record check read the power at 152.3 mW, which is the 318.4 mW on record
less four lanes of 41.5 mW, and the drop read 1.47% against 1.67%. We take
both as the lanes' share missing, so neither figure stands. Every check that judges the strip's own layout and timing
passed: setup +18.6 ps at SS, hold +8.4 ps at FF, electrical, DRC on 210
of 1,050 windows, LVS, and mutants 30 of 30 and 19 of 20.

The own checks on eco-top-8 with eco-4:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - pass: func SS setup +3.8 ps, func FF hold +1.9 ps, shift FF hold
       +3.5 ps, shift SS hold +26.3 ps
   * - Clock report
     - pass: skew 97.4 ps, insertion 545.8 ps at SS
   * - Partition checks
     - fail only on the lane's 52.15%; top hold buffers 7.80% (1,499),
       12,306 top cells
