Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of the repository whose build folder
started empty. The first attempt (clone of f9b813d) rebuilt the lane from
synthesis to detailed route and then stopped in the lane's ECO. The second
attempt moved the same clone to the later commits and ran ``make
gds-lane views-lane-final`` (commit 318c4ca) and then ``make signoff
ROUTE_THREADS=10`` (commit fc88be4). Stages are redone when the content of
their inputs changes, so the lane's stages up to detailed route, whose
inputs no later commit touched, were not redone. Every other stage of both
levels ran in this attempt. Detailed routing used 10 threads in the top
(8 in the lane), the other stages 4.

Lane
----

Synthesis maps register arrays to flip-flops before Yosys's own memory
passes, so the requantizer's flops keep the RTL's array names. The netlist
is 54,310 cells and 8,361 um2 (run synth-3). Detailed route ended with 0
violations, and the extracted lane missed setup at SS by 9.2 ps (TNS
-128.4 ps) and hold at FF by 5.6 ps (run route-4).

First attempt
~~~~~~~~~~~~~

The ECO stage stopped four times:

1. The resizer could not follow one net's global routes during setup
   repair (``RSZ-0074 ... found route to 1 pins, expected 3``). Setup
   repair now goes on without rebuffering when this happens.
2. The failed lane build left ``make signoff`` running its later steps,
   and each of them started the lane's ECO again. Two copies of the ECO's
   detailed route (19 GB each) ran the machine out of memory. ``make
   signoff`` now stops once a level's build has failed.
3. The ECO's detailed route stopped on a pin that the ECO had not
   touched::

       [ERROR DRT-1231] Pin u_input.head_data\[115\]/SE does not have access point

4. Destroying the wires of the named nets and routing again only moved
   the stop to other untouched pins (``u_config.g_shadow[8].code[8]/SI``,
   ``u_transpose.g_slot[0].bank[7][6]/D``). Rerouting the nets of every
   cell that abuts a changed one (299 nets) stopped on the first pin
   again.

The router's log showed why keeping the old wires does not pay: with 91
nets destroyed, its first pass still ran over the whole lane (12 minutes,
769 violations, 309,894 um of wire), and the third pass stopped on
DRT-1231.

Second attempt
~~~~~~~~~~~~~~

The ECO now destroys the wires of every signal net after its repairs and
routes the lane again from the global route's guides (commit 318c4ca).
Run eco-3:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Setup repair at SS
     - RSZ-0074 again, then 10 resizes and 6 pin swaps without
       rebuffering
   * - Hold repair at FF
     - 23 buffers
   * - Cells new, resized or moved
     - 36
   * - Detailed route
     - 53 minutes at 8 threads, 20.6 GB peak, violations by pass
       17,460, 2,510, 1,744, 55, 6, 2, 2, 0
   * - Extracted timing
     - setup -2.6 ps at SS (TNS -8.8 ps), hold +5.3 ps at FF

The lane's sign-off (signoff-2) first ended SIGNOFF FAIL only because its
``rtl`` check now passes and the pending list still held a row for it::

    FAIL  rtl          7 of 8 items passed, 998 s
            fail pending/*: nothing fails under the pending row cmp_lane:rtl: remove the row

The row was removed and ``make signoff-lane`` was run again on the same
build:

.. code-block:: text

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_config.g_active[0].u_gate.u_cell/ENA 0.3276 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.002555 ns (at least 0), u_config.g_active[13].threshold[1]/QN to u_requant.step1[5][1]/D; 7 of 18923 endpoints miss, by 0.008793 ns in all
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 93.771 ps (at most 60), u_transpose.g_slot[3].bank[0][0]/CLK; 22 of 9282 pins over
    SIGNOFF OPEN cmp_lane (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Against signoff-1 (run eco-1):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup at SS
     - -10.6 ps, 8 endpoints
     - -2.6 ps, 7 endpoints
   * - Hold at FF
     - +4.0 ps
     - +5.3 ps
   * - Data slew over 320 ps
     - 4 pins
     - 1 pin (327.6 ps)
   * - Clock slew at TT over 60 ps
     - 29 pins, 68.7 ps
     - 22 pins, 93.8 ps
   * - rtl check
     - 125 registers unpaired
     - pass
   * - Static drop
     - 0.55%
     - 0.69%
   * - Utilization
     - 52.2%
     - 52.0%
   * - DRC, LVS
     - clean
     - clean

Top
---

The top was rebuilt from synthesis on the views of eco-3, with the grid of
narrow M8 straps (record *Top power grid trials*), the synchronizers'
second stages placed beside their first, and an ECO that repairs slew
with a 10% margin and setup with 3 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS
     - Hold at FF
     - Notes
   * - place-top-4
     - placement
     - +0.8 ps
     -
     - top region 34.2% used
   * - cts-top-3
     - clock tree and repair
     - -4.4 ps
     - +8.8 ps
     - 1,840 hold buffers
   * - grt-top-3
     - global route and repair
     - +0.7 ps
     - -17.3 ps
     - no overflow, 77 more hold buffers
   * - route-top-5
     - detailed route, extracted
     - +8.7 ps
     - +7.6 ps
     - 0 violations, 32 minutes at 10 threads
   * - balance-top-2
     - tap balance
     - -5.3 ps
     - +7.6 ps
     - 2 pads (lanes 0 and 3), 31 minutes
   * - eco-top-3
     - ECO
     - +2.9 ps
     - +7.6 ps
     - 37 slew pins found with the margin, 73 nets rerouted, 0 violations,
       31 minutes

The whole top took about 1 hour 50 minutes from floorplan to GDS.

The top's sign-off (signoff-top-4) found no timing, slew, clock or DRC
miss. Like the lane's, its first run ended SIGNOFF FAIL only on pending
rows that nothing failed under any more::

    FAIL  slack        36 of 37 items passed, 476 s
            fail pending/*: nothing fails under the pending row waxwing_cmp:slack: remove the row
    FAIL  drc          3 of 4 items passed, 3207 s
            fail pending/*: nothing fails under the pending row waxwing_cmp:drc: remove the row
    OPEN  ir           0 of 2 items passed, 949 s
            fail drop/VDD: 2.4846 % (at most 2), 17.4 mV at clk_fifo2_buffer (364.014, 119.61)
            fail drop/VSS: 2.3323 % (at most 2), 16.3 mV at clk_fifo3_buffer (389.502, 119.34)
    OPEN  levels       0 of 1 items passed, 0 s
            fail cmp_lane: .../signoff/cmp_lane/report.json says OPEN
    SIGNOFF FAIL waxwing_cmp (not signed off): 23 passed; failed: drc, slack, clocks, electrical; open: ir, levels; ...

The same held for ``clocks`` and ``electrical``. The rows were removed
and ``make signoff-top`` was run again on the same build::

    OPEN  ir           0 of 2 items passed, 963 s
            fail drop/VDD: 2.4846 % (at most 2), 17.4 mV at clk_fifo2_buffer (364.014, 119.61)
            fail drop/VSS: 2.3323 % (at most 2), 16.3 mV at clk_fifo3_buffer (389.502, 119.34)
    OPEN  levels       0 of 1 items passed, 0 s
            fail cmp_lane: .../signoff/cmp_lane/report.json says OPEN
    SIGNOFF OPEN waxwing_cmp (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Power on the workload is 318.2 mW for the strip, and the mutants check
passes with one survivor in control logic (top mutant 106, which no input
can reach, see the verification document).

Against the top's earlier runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-2 and -3
     - signoff-top-4
   * - Setup at SS
     - -0.07 ps
     - +3.6 ps
   * - Hold at FF
     - +7.7 ps
     - +7.6 ps
   * - Data slew over 320 ps
     - 2 pins
     - none
   * - Clock slew at TT
     - 200.1 ps at the ring reset synchronizer
     - within 60 ps
   * - DRC
     - 242 markers at the grid's stacks into the lanes
     - clean
   * - Static drop
     - 4.66% VDD, 5.11% VSS
     - 2.48% VDD, 2.33% VSS
   * - Hold buffers
     - 9.70%
     - 8.51%

Own checks
----------

``make signoff`` ran the project's checks beside the top's sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - fail: func SS setup -12.3 ps (TNS -23.6 ps) at
       ``u_lane0/u_coder.buffer_word[740]/SI``; func FF hold +5.3 ps;
       shift passes at SS and FF
   * - Clock report
     - fail: skew 115.8 ps at SS (limit 100 ps), insertion 496.4 ps
       (limit 595 ps); 67.0 ps at FF
   * - Partition checks
     - fail: lane utilization 52.03%; hold buffers lane 3.03%, top 8.51%;
       channels 8.208 um; no SLVT cell
   * - Scan shift
     - pass at both levels
   * - Four-state simulation
     - pass

The flat setup miss runs from the ``scan_in[1]`` port through
``place4320`` (``BUFx5``, 31.4 fF, 87.7 ps slew) over about 200 um of
top wire into lane 0, where the lane's first buffer takes 143.1 ps. The
lane's timing view was written with an ideal input slew and has no slew
limit on its pins, so neither the top's repair nor its sign-off sees this
slew. The fix is a view written with a fixed input slew and a slew limit
on every input pin, and a top ECO against it. It was not tried.

The clock report reads the lane taps from 204.3 ps (lane 0) to 224.4 ps
(lane 2) on the stitched SPEF, where the tap balance read them within
0.1 ps on the top's own parasitics. The register files stand at 380.6 to
402.9 ps, so the skew runs from them to lane 2's SRAMs (496.4 ps).

Outcome
-------

``make signoff`` ran every step at both levels from a clone whose build
folder started empty, and ended with ``make signoff: failed: signoff-lane
flat-timing clock-report partition-checks signoff-top``. The two sign-off
failures were stale pending rows only, and the reruns on the same builds
end SIGNOFF OPEN at both levels (signoff-2: 24 passed; signoff-top-4: 27
passed). What is open:

- lane: setup -2.6 ps at SS, one clock-gate pin 7.6 ps over the slew
  limit, clock slew at TT on 22 pins;
- top: static drop 2.48% and 2.33% against 2%, and the lane's open state;
- own checks: flat setup -12.3 ps on a scan input into lane 0, flat skew
  115.8 ps, lane utilization 52.03%.

Limits of this run: the lane's stages up to detailed route were built in
the first attempt, the verdicts that end OPEN come from reruns of each
level's sign-off on the same build after the pending rows were corrected,
and no check reads flat slew.
