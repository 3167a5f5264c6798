Lane to GDS
===========

This is the first run of ``cmp_lane`` from synthesis to GDS, on the RTL
of commit 1508d8a (status bits 1 to 3 and one reset register a lane at
the top). Every stage ran through make (``make gds-lane
views-lane-final``) with 4 threads, and detailed route and the ECO with 8.
Setup is read at SS and hold at FF, with the 5% derates and the
uncertainties of the function SDC. From detailed route on, timing uses the
parasitics that OpenROAD extracted from the routed lane, read once for
each corner. The SRAMs have a typical-only model, so their paths are
estimates.

Global route layers
-------------------

The first lane route (route-1, in *Lane clock tree and routing*) met
20,962 violations after its first pass, most of them end-of-line markers on
M2, because global route had left three quarters of the demand on M2 and
M3. We first tried the new layer adjustments on the old netlist (grt-2 and
route-2, from the database of cts-1): 50% of the tracks held back on M2,
40% on M3, 15% on M4 and 10% on M5, in place of 25% on every layer. Global
route stayed free of overflow and put more of the wire on M4 and M5:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, 25% held back (grt-1)
     - Usage, 50/40/15/10% (grt-2)
   * - M2
     - 41.35%
     - 47.70%
   * - M3
     - 39.46%
     - 46.23%
   * - M4
     - 20.55%
     - 26.16%
   * - M5
     - 6.17%
     - 11.57%

The first pass of the detailed router on grt-2 left 17,522 violations in
22 minutes at 6 threads. Run route-2 was stopped in its second pass once
the final netlist reached detailed route. The longer detours cost setup at
global route (-30.8 ps against -7.6 ps in grt-1), which the router's
extraction later gave back.

Incremental global route
------------------------

With the new netlist, the repair after global route stopped in the
incremental router::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (82, 177) usage=65535 limit=2600

An edge usage of 65535 is a counter that ran below zero, not a real
demand. The stage now repairs on the first global routes, legalizes, and
routes the lane again in full (grt-4). That costs about three minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold WNS at SS (ps)
     - DRC
   * - placement
     - -1.8
     - -5.0
     -
     -
     -
   * - clock tree and repair
     - -8.9
     - -159.9
     - 2.9
     - 20.1
     -
   * - global route, before repair
     - -93.3
     - -21,456.1
     - -8.6
     - 10.9
     -
   * - global route, after repair (grt-4)
     - -12.6
     - -280.1
     - 1.2
     - 20.2
     -
   * - detailed route, extracted (route-3)
     - -17.9
     - -106.7
     - -0.5
     - 19.1
     - 0

Global route left no overflow (M2 48.81%, M3 46.30%, M4 26.39%, M5
10.95%). The detailed router needed eight passes and 53 minutes at 8
threads, with a peak of 18.4 GB::

    [INFO DRT-0199]   Number of violations = 17472.
    [INFO DRT-0199]   Number of violations = 2392.
    [INFO DRT-0199]   Number of violations = 1737.
    [INFO DRT-0199]   Number of violations = 81.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The worst setup paths after routing run from the input's head register
into the requantizer's first stage, the segment search::

    u_input.head_data[20] -> u_requant.code1[0][17]   -17.9 ps
    u_input.head_data[34] -> u_requant.base1[0][43]    -8.1 ps
    u_config.g_active[15].threshold[2] -> u_requant.step1[0][2]   -7.1 ps

ECO
---

The ECO stage (``make eco-lane``) read the extracted parasitics, resized
15 cells, swapped pins on 4 and added 8 hold buffers, with every other
cell locked, and destroyed and rerouted the 75 nets on them::

    [INFO RSZ-0051] Resized 15 instances: 3 up, 0 up match, 0 down, 12 VT
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco: 75 nets to reroute

The router still makes a full first pass over the lane, so the ECO took
about as long as that pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold WNS at SS (ps)
     - DRC
   * - detailed route (route-3)
     - -17.9
     - -106.7
     - -0.5
     - 19.1
     - 0
   * - after the ECO (eco-1)
     - -10.6
     - -33.1
     - 4.7
     - 19.3
     - 0

The ECO's router went from 793 violations after its first pass to 0 in
five passes. Setup repair found no more moves on the worst paths
(``RSZ-0075 makeBufferedNet failed`` on the head registers), so 8
endpoints still miss by 10.6 ps at most. A second ECO round was not run,
because the top had already been built on the lane's views.

Views
-----

The views were written one corner per session from the ECO's database
and its extraction, without the SDC's driving cell:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ps)
     - ``clk`` to output (ps)
     - ``ring_clk`` insertion (ps)
   * - SS
     - 216.4 to 301.6
     - 353.8 to 479.8
     - 173.2 to 230.5
   * - TT
     - 163.9 to 228.7
     - 262.3 to 347.0
     - 129.2 to 161.7
   * - FF
     - 133.4 to 189.1
     - 209.2 to 270.8
     - 104.2 to 125.6

The GDS (91.9 MB) holds 140 cells under ``cmp_lane``, and the SRAM cell
stays empty because the kit ships no layout for it.

Sign-off
--------

Run signoff-1 of the lane is ``make signoff-lane`` on these files
(``signoff run signoff/cmp_lane.toml --record``, 4 threads, 41 minutes).
Its verdict::

    SIGNOFF OPEN cmp_lane (not signed off): 23 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

DRC, LVS, equivalence with the synthesized netlist, crossings, gate-level
simulation of all twelve runs, mutants, the grid and its static drop, and
every check of placement and routing passed. The four open checks, in the
tool's words:

::

    fail setup/func/SS: -0.01062 ns (at least 0), u_input.head_data[17]/QN to u_requant.base1[0][21]/D; 8 of 18923 endpoints miss, by 0.0331 ns in all
    fail slew/func/SS: 4 pins over; worst place7826/A 0.3528 ns (at most 0.32), place7824/A 0.3526 ns (at most 0.32)
    fail slew/func/TT: 68.669 ps (at most 60), u_transpose.g_slot[7].bank[8][3]/CLK; 29 of 9282 pins over
    fail registers: 125 of 9231 registers' next states differ from the RTL: u_requant.base1[1][0], u_requant.base1[1][10], u_requant.base1[1][11], u_requant.base1[1][12], u_requant.base1[1][13] and 120 more

- The setup miss is the segment search of the requantizer, as after
  routing. A second ECO round or a pipeline register in the RTL would
  take it.
- The data slew miss sits on two nets that placement buffered. The ECO
  stage repairs timing only, not slew.
- The flow loads the SS and FF corners only, so the tree was never
  repaired against the TT clock slew limit.
- The check ``rtl`` pairs the final netlist's registers with the RTL's
  by name. Inside ``synth``, Yosys widened the requantizer's register
  arrays (``Widening base width of memory u_requant.base1 in module
  cmp_lane by factor 4``), so ``base1[1][0]`` of the netlist holds pixel
  4 where the RTL's ``base1[1][0]`` is pixel 1, and it merged the coder's
  equal position flops of the four slots. The requantizer alone,
  synthesized by the same steps, matched its RTL in a side-by-side
  simulation from a random state (380,345 compared bits, no mismatch),
  and a copy with one register rewired failed it. Mapping the register
  arrays to flops ahead of ``synth`` (``yosys proc`` and ``memory_map``)
  kept the names in a trial on the requantizer alone. It has not been
  run on the lane.

The first whole run before this one failed only on rows of the pending
list that no longer applied, and on the same four items.

Figures written to ``runs/signoff.csv`` by this run: 53,555 cells in
synthesis, 8,087.7 um2 of cells, 314,382 um of wire, 41.5 mW, setup slack
-10.62 ps and hold slack +4.01 ps.
