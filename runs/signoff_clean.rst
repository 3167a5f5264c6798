Sign-off from a clean checkout
==============================

``make signoff`` was started on a fresh clone of commit f9b813d, with an
empty build folder, 4 threads a stage and 8 for detailed routing. It
rebuilt the lane from synthesis. When a stage stopped, the fix was
committed, the clone was moved to that commit, and ``make signoff`` was
run again in the same checkout. Each later commit changed only the ECO
stages, the top's flow, the checks or the documents, so the lane's stages
up to detailed route were current by content and were not redone.

Lane
----

Synthesis now maps register arrays to flip-flops before Yosys's own
memory passes, so the requantizer's flops keep the RTL's array names
(``u_requant.base1[1][0]`` and so on). The netlist is 54,310 cells and
8,361 um2, against 8,359 um2 before, with the same 10,045 flip-flops.

The lane then placed, built its tree and routed as before (runs place-6 to
route-4). Detailed route ended with 0 violations, and the extracted lane
missed setup at SS by 9.2 ps (TNS -128.4 ps) and hold at FF by 5.6 ps.

The ECO stage stopped four times:

1. The resizer could not follow one net's global routes during setup
   repair::

       [ERROR RSZ-0074] Failed to build tree from global routes for pin
       'u_config.g_active\[14\].threshold\[1\]/QN' and net '_00434_' at grid
       (96045, 126825): found route to 1 pins, expected 3

   A fresh global route of the routed lane did not cure it. Setup repair
   now goes on without rebuffering when this happens (commit f6d1217),
   and the stage went on to 23 hold buffers and 91 nets to reroute.
2. The failed lane build left ``make signoff`` running its later steps,
   and each of them started the lane's ECO again at the same time. Two
   copies of the ECO's detailed route (19 GB each) beside a trial run of
   the top ran the machine out of memory and were killed. ``make
   signoff`` now stops once a level's build has failed (commit c0709f2).
3. The ECO's detailed route stopped on a pin that the ECO had not
   touched::

       [ERROR DRT-1231] Pin u_input.head_data\[115\]/SE does not have access point

   ECO routes now destroy that net's wires and route again (commit
   1d5863b, ``flow/eco_route.tcl``).
4. With that retry, each new attempt stopped on DRT-1231 at other pins
   that the ECO had not touched (``u_config.g_shadow[8].code[8]/SI``,
   then ``u_transpose.g_slot[0].bank[7][6]/D`` and ``bank[9][7]/D`` in
   one attempt). Each attempt took the router 25 minutes, and its first
   pass grew from 769 violations to 1,704 as more nets lost their wires.
   The run was stopped during the fourth attempt, because the lane's
   sign-off could no longer finish in the session. The retry now
   destroys every net that an attempt names (commit 10f8c98), which does
   not remove the cause.

A fifth attempt (commit db43654) rerouted the nets of every cell that
abuts a changed one in its row as well, 299 nets against 91. Its router
stopped on the same pin as the first attempt,
``u_input.head_data[115]/SE``, which is therefore not explained by a
neighbour. The run was ended there.

Outcome
-------

The run did not reach the lane's final database, so neither level's
sign-off and none of the project's own checks ran from this checkout.
The lane's figures stay those of signoff-1 (run eco-1), and the top's
come from signoff-top-2, whose top was rebuilt on the views of eco-1
outside ``make``. The rtl check has not run on the new synthesis.

What the next attempt needs:

- A lane ECO that does not lose pin access. Rerouting the neighbours of
  changed cells did not help, so the next step is to read the access
  points of ``u_input.head_data[115]/SE`` before and after the ECO's
  legalization, or to route the ECO's nets from their guides with every
  other wire kept fixed.
- The lane's ECO reroute took 25 minutes an attempt and 19 to 20 GB, the
  top's 20 to 45 minutes and 14 GB. Two such routes, or one beside a
  sign-off run and the flat sessions, fill the machine's 47 GB.
