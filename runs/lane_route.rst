Lane clock tree and routing
===========================

This is the first trial of ``cmp_lane`` from the placed lane of run place-4
through the clock tree, global route and detailed route. The stages are
``make clock-lane``, ``make grt-lane`` and ``make route-lane``, which write
``5_cts.odb``, ``6_grt.odb`` and ``7_route.odb`` in the lane's build folder.
Each stage ran with 4 threads. Both corners are loaded in one session:
setup is read at SS and hold at FF, with the 5% derates of the function
SDC. The kit has one set of wire RC values, so both corners use it. The
clock and global-route figures rest on estimated parasitics (placement,
then global routes) and on the SRAM's typical-only model, so they are
estimates.

Clock tree
----------

The tree starts at the ``clk`` pin on the east edge and uses LVT buffers
of 4, 8 and 12 drive, with the clock wires estimated on M5. The four SRAM
clock pins are taken off the clock net before the tree is built and hung
on the leaf net of the nearest flop afterwards, so that they are sinks of
the register tree. The tree builder puts the 28 ``clock_gate`` cells of
``clk`` on a tree of their own and balances the gated branches behind
them::

    [INFO CTS-0011]  Clock net "clk" for macros has 28 sinks.
    [INFO CTS-0011]  Clock net "ring_clk" for macros has 49 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 9 delay buffers

With the fast corner loaded, the tree builder found no layout for its dummy
load cell and stopped (``CTS-0118 No phyiscal master cell found for dummy
cell INVx11_ASAP7_75t_L``). The tree is now built with
``-dont_use_dummy_load``. The skew at SS came out at 98.7 ps, against
98.1 ps in the single-corner trial with dummy loads.

Insertion delay and skew of ``clk`` (all sinks, SRAM clock pins included):

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - Earliest sink (ps)
     - Latest sink (ps)
     - Skew (ps)
     - SRAM clock pins (ps)
   * - clock tree
     - SS
     - 233.8
     - 332.5
     - 98.7
     - 323.6 to 332.5
   * - clock tree
     - FF
     - 132.5
     - 195.6
     - 63.1
     - 188.8 to 195.6
   * - global route
     - SS
     - 243.5
     - 345.2
     - 101.7
     - 337.0 to 345.2
   * - global route
     - FF
     -
     -
     -
     - 198.3 to 205.4

``ring_clk`` has a skew of 61.3 ps at SS and 35.5 ps at FF after the tree.
The clock-tree rows come from ``report_clock_tree`` run on the saved
``5_cts.odb`` with placement parasitics, because the stage's own report
mixed both corners. The latest ``clk`` sinks are the SRAM clock pins.

Timing repair
-------------

After the tree, ``::clock_tree_built`` is set and the SDC read again, so
the port budgets count from the tree's mean arrival. Setup repair, hold
repair with a 10 ps margin, a second hold repair with the shift SDC and
detailed placement follow::

    final |       5 |     189 |       30 |      1 |    10 |    +0.0% |    0.215 |     -701.3 |        0.0 |      0 | u_requant.base1\[0\]\[44\]/D
    [INFO RSZ-0046] Found 2362 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2775 hold buffers.
    [INFO RSZ-0033] No hold violations found.

The last line is the shift-mode pass. Its scan paths were already repaired
in the function pass, where the ``SI`` hold checks are timed too.

Global route
------------

Signals route on M2 to M5 and clocks on M4 and M5, with 25% of each
layer's tracks held back. Global route finished without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              424051        175359           41.35%             0 /  0 /  0
    M3              604228        238411           39.46%             0 /  0 /  0
    M4              460618         94679           20.55%             0 /  0 /  0
    M5              442801         27307            6.17%             0 /  0 /  0
    Total          1931698        535756           27.73%             0 /  0 /  0

Wire delays from the global routes took setup at SS from -8.0 to -50.4 ps,
and hold at FF from +0.6 to -11.4 ps. A second repair at this stage, with
incremental global routing, brought them back::

    final |       4 |     569 |       58 |      8 |    54 |    +0.1% |    0.035 |     -710.9 |        0.0 |      0 | u_requant.base1\[0\]\[51\]/D
    [INFO RSZ-0032] Inserted 774 hold buffers.

Detailed route
--------------

Detailed route started from ``6_grt.odb`` at 09:08 and was stopped at
10:00, in its second iteration, because it could not finish in the time
left for this trial. No ``7_route.odb`` was written, so antenna check,
fill and extraction did not run on a routed lane. The first iteration took
29 minutes and left 20,962 violations, most of them on M2 and M3::

    [INFO DRT-0199]   Number of violations = 20962.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0    238      0    128      0
    EOL                  0      0   1278      0    297      0     93      0      7
    Metal Spacing      249      0    516      0   1293      0    332      0     55
    Recheck              7      0   3238      0   2092      0    569      0     70
    Short                0      1   1724     54    330      9    239     11     17
    eolKeepOut           0      0   6714      0    946      0    427      0     27
    Total wire length on LAYER M2 = 86533 um.
    Total wire length on LAYER M3 = 143789 um.
    Total wire length on LAYER M4 = 68914 um.
    Total wire length on LAYER M5 = 15133 um.

The second iteration had brought the count to 16,038 after 30% of the
lane, 11.5 minutes in. The router follows the global routes, and with
the same 25% held back on every layer, global route had put three
quarters of the demand on M2 and M3 (41% and 39% used) and left M5 at 6%.
M2 is where most of the end-of-line and short markers are.

To check that cause at global route, we reran global route alone on
``6_grt.odb`` with 50% of the tracks held back on M2, 40% on M3, 15% on M4
and 10% on M5, and saved nothing. Demand moved up the stack without
overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand, 25% on every layer
     - Demand, 50/40/15/10%
   * - M2
     - 175,359
     - 134,309
   * - M3
     - 238,411
     - 214,087
   * - M4
     - 94,679
     - 135,072
   * - M5
     - 27,307
     - 58,462

With the repaired netlist unchanged, those routes read -27.6 ps of setup
at SS and -10.3 ps of hold at FF (``6_grt_layers.corners.txt``), so the
repair at global route must run again on them. Whether this clears the
router's M2 markers has not been tried.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold TNS at FF (ps)
     - Hold WNS at SS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - placement (run place-4)
     - -5.1
     - -23.6
     -
     -
     -
     -
     -
     - 7,704
   * - clock tree and repair
     - -8.0
     - -134.4
     - 0.6
     - 0
     - 19.8
     -
     -
     - 8,164
   * - global route, before repair
     - -50.4
     - -10,851.9
     - -11.4
     - -506.9
     - 3.7
     - 0
     -
     -
   * - global route, after repair
     - -7.6
     - -40.6
     - 9.6
     - 0
     - 20.5
     - 0
     -
     - 8,229

The cell area counts standard cells, taps included, without the SRAMs.
Hold buffers take 259 um2 after global route (3,549 cells), which is 3.1%
of that area.

What is left
------------

- The worst setup paths run from ``u_config.g_active[7].threshold`` and
  ``u_input.head_data`` into ``u_requant.base1``, the segment compare. They
  launch at about 307 ps and are captured at 277 to 283 ps, so the tree
  costs them 24 to 35 ps. The requantizer flops sit on early leaves and the
  configuration and input flops on late ones. Useful skew on these leaves,
  or a pipeline cut in the compare, would close them.
- The SRAM clock pins are the latest ``clk`` sinks, about 90 ps behind the
  earliest flops, so the SRAMs use nearly the whole 100 ps skew target
  inside the lane before the top's trunk adds its own. Each pin adds about
  25 fF to a leaf net that was balanced without it. A leaf buffer of its
  own for each SRAM, driven one level higher, would take that out.
- The lane's insertion delay is 345 ps at SS after global route, against
  the plan's estimate of 250 ps. The flat limit of 595 ps still holds if
  the top's outer tap stays at 150 ps, but the top must be balanced to the
  lane's measured figure and not the estimate.

What was not run or checked
---------------------------

- Detailed route did not finish, so there is no DRC count of a finished
  route, no antenna check or fill on routed wires, and no extracted
  timing. ``make route-lane`` has not yet completed. Its fill step was
  tried alone on ``6_grt.odb`` (295,878 fillers, none saved), and
  ``check_antennas`` found 0 net violations there. The kit's technology
  LEF has no antenna rules, so that check cannot find any.
- The per-corner SPEF reading in the route stage has not run.
- Both corners use the same wire RC values, because the kit has one set.
  The TT corner was not loaded, so the clock-pin slew limit, which is set
  at typical, was not checked.
- Loading the FF Liberty next to SS gives 22 warnings (``STA-1111``) that
  arcs of the RVT ``XOR2``, ``XNOR2`` and ``HAxp5`` cells at FF have no
  match at SS, so fast-corner timing through those cells may be incomplete
  in these sessions.
- Shift mode got a hold repair but is not in the figures above.
- The stages ran with the command lines of the make targets, pinned to
  four cores. Only the clock and global-route stages completed.

