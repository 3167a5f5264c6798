Release runs
============

Release 1.0
-----------

``make signoff`` ran once, without a stop, in a clean clone of commit
0b995d1 with an empty build folder, at the pinned thread counts (4, and 8
for detailed route, tap balance and the ECOs). The clone stood beside the
locked limits, so the lock check ran at both levels. Beside it ran the
sign-off and own checks of signoff-top-8 during the lane's first hour,
a ``make lane-pin-slack`` on that build, and one CI dry run at the lowest
priority during the lane's ECO. The lane took 3 hours 31 minutes from
synthesis to its views, and the whole run 7 hours 23 minutes.

Commit 0b995d1 differs from the first release run's scripts in three
places: the top's ECO keeps ``BUFx2`` out of its design repair (commit
97c4490), the ECO reads its slacks in picoseconds (commit 0c129e9), and
the strip's electrical row is gone from the pending list, since
signoff-top-8 found nothing under it.

Lane
~~~~

The lane's stages reproduced eco-4 again (run rel2-lane). The reports
from synthesis to the ECO, the final database, the GDS and the views
(abstract and Liberty at SS, TT and FF) are the same files as those of
eco-4. The SPEF files differ only in their date line. Its sign-off
(signoff-5) ended::

    SIGNOFF PASS cmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +3.8 ps at SS, hold +0.6 ps at FF, static drop 0.86%, power 41.5
mW, 55,800 placed cells, mutants 29 of 30 and 20 of 20.

Strip
~~~~~

The strip's stages reproduced the first release run up to the tap
balance, whose database is the same file, and the ECO reproduced eco-top-8
(run rel2-top). The final database's netlist, DEF, clock and timing
reports and SPEF are the same as those of signoff-top-8, but for the
SPEF's date line. The ECO ran one round::

    [INFO RSZ-0034] Found 29 slew violations.
    [INFO RSZ-0038] Inserted 37 buffers in 29 nets.
    eco: 76 nets to reroute
    8_eco: 0 routing violations, see build/flow/waxwing_cmp/8_eco.drc.rpt

.. list-table::
   :header-rows: 1

   * - Stage (rel2-top)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - clock tree
     - -12.2
     - +9.3
   * - global route
     - -34.0
     - -0.5
   * - detailed route
     - +19.9
     - +8.5
   * - tap balance
     - +24.0
     - +7.9
   * - ECO, one round
     - +17.2
     - +8.4
   * - final
     - +21.3
     - +8.4

Its sign-off (signoff-top-9) ended::

    SIGNOFF PASS waxwing_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +18.6 ps at SS, hold +8.4 ps at FF, static drop 1.67%, power 318.4
mW, 12,306 placed cells, DRC and LVS clean (the top's deck on 210 of 1,050
windows), mutants 30 of 30 and 19 of 20. No pin, lane pins included, is
over its slew or load limit.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - pass in all four sessions: func SS setup +3.8 ps (at
       ``u_lane2/u_requant.code1[3][6]/D``), func FF hold +1.9 ps, shift FF
       hold +3.5 ps, shift SS hold +26.3 ps; the slew behind every lane
       input within the lane's own figure and every lane output within 5
       fF
   * - Clock report
     - pass: skew 97.4 ps, insertion 545.8 ps at SS; taps 225.8 to 230.6
       ps; 75.5 ps and 346.5 ps at FF (*Clock report of release 1.0*)
   * - Partition checks
     - fail: lane utilization 52.1% (52.15%) against 52%; top hold
       buffers 7.80% (1,499) and lane 3.51% (3,902) pass; channels 8.208
       um; no SLVT cell
   * - Scan shift
     - pass: 9,272 lane scan flops in 4 chains; 2,331 top scan flops on
       chain 16 and 16 lane chains through the stand-in lanes
   * - Four-state simulation
     - pass
   * - Hand-off views
     - pass: every view present, lane pins match the netlist

``make signoff`` ended::

    lane: SIGNOFF PASS cmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    top: SIGNOFF PASS waxwing_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: failed: partition-checks

Result
~~~~~~

Both levels end in SIGNOFF PASS, and every own check passes except the
partition check on the lane's utilization, 52.15% against 52%, which four
attempts have missed (*Lane closure runs*). The design is therefore not
signed off. The miss stays in the pending list with its figure, and
release 1.0 is declared at commit 0b995d1 on this run's databases.

First release run
-----------------

``make signoff`` ran in a clean clone of the repository with an empty
build folder, at the pinned thread counts (4, and 8 for detailed route,
tap balance and the ECOs), beside other runs on the same machine. The
clone was made at commit 337c666, and ``make gds-lane views-lane-final``
ran there first (run rel-lane, 2 hours 50 minutes). Between that commit
and b53f1f4 the lane's flow differs only in its views session. The clone
was then brought to commit ffffc5b and ``make signoff`` started. It redid
only the lane's views, since their session had changed, and went on to
the top (run rel-top). Commit b53f1f4, which changes only the top's ECO
stage, was brought into the clone during the top's detailed route,
before the ECO stage began. Every stage therefore ran the scripts of
commit b53f1f4, but not in one uninterrupted ``make signoff``.

Lane
~~~~

The lane's stages reproduced run eco-4 exactly: the reports from
synthesis to the ECO match, and the views (abstract, Liberty at SS and
FF) and the GDS are identical files. The lane's sign-off in the clone
(signoff-4) ended::

    SIGNOFF PASS cmp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, because the locked copy of
the limits does not stand beside it; in the working build it passes
(signoff-3).

Strip
~~~~~

The strip's stages up to the tap balance gave the same reports as
place-top-10 to balance-top-8 in the working build. The ECO of commit
b53f1f4 then ran two rounds::

    [INFO RSZ-0034] Found 29 slew violations.
    [INFO RSZ-0038] Inserted 35 buffers in 29 nets.
    eco: 74 nets to reroute
    eco: second round for setup 0.0 ps, hold 0.0 ps, 1 slew and 0 load misses
    [INFO RSZ-0034] Found 24 slew violations.
    [INFO RSZ-0038] Inserted 25 buffers in 23 nets.
    eco: 50 nets to reroute
    8_eco: 0 routing violations, see build/flow/waxwing_cmp/8_eco.drc.rpt

The second round repaired the pin that the first had left
(``_07884_/A``), but its own repair put a BUFx2 (``wire9555``) in the
channel east of lane 2 to drive a net of 140 um across lane 2, and
extraction read that net with 41.0 fF of wire and ``_06643_/A`` at 346.2
ps of slew at SS against 320 ps. It is the same fault as the first
round's, on the mirrored net. The second-round line prints its slacks as
0.0 ps because the stage reads the slack in seconds and formats it as
picoseconds. The same units make the stage's pass-through test, which
compares the slack with the 35 ps setup margin, always false, so the
stage never skips its repair. Neither changed this run, whose slack after
the tap balance (24.0 ps) was under the margin. Both were noticed after
the run and are left as they are.

.. list-table::
   :header-rows: 1

   * - Stage (rel-top)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - clock tree
     - -12.2
     - +9.3
   * - global route
     - -34.0
     - -0.5
   * - detailed route
     - +19.9
     - +8.5
   * - tap balance
     - +24.0
     - +7.9
   * - ECO, two rounds
     - +17.4
     - +8.3
   * - final
     - +21.2
     - +8.3

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - pass in all four sessions: func SS setup +3.8 ps (at
       ``u_lane1/u_requant.code1[3][6]/D``), func FF hold +1.9 ps, shift FF
       hold +3.5 ps, shift SS hold +26.0 ps; the slew behind every lane
       input within the lane's own figure and every lane output within 5
       fF
   * - Clock report
     - pass: skew 97.6 ps, insertion 545.9 ps at SS; taps 225.8 to 230.7
       ps; 75.7 ps and 346.5 ps at FF (*Clock report of the release run*)
   * - Partition checks
     - fail: lane utilization 52.1% (52.15%) against 52%; top hold
       buffers 7.80% (1,499) and lane 3.51% (3,902) pass; channels 8.208
       um; no SLVT cell
   * - Scan shift
     - pass: 9,272 lane scan flops in 4 chains; 2,331 top scan flops on
       chain 16 and 16 lane chains through the stand-in lanes
   * - Four-state simulation
     - pass
   * - Hand-off views
     - pass: every view present, lane pins match the netlist

Sign-off
~~~~~~~~

The strip's sign-off in the clone (signoff-top-7) ended::

    SIGNOFF OPEN waxwing_cmp (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail slew/func/SS: 1 pins over; worst _06643_/A 0.3462 ns (at most 0.32)

Setup +18.6 ps at SS, hold +8.3 ps at FF, static drop 1.67%, power 318.4
mW, 12,329 placed cells, DRC and LVS clean (the top's deck on 210 of
1,050 windows), mutants 30 of 30 and 19 of 20. Every lane pin is within
the limit of the lane's view. The electrical check is open rather than
failed because it stands in the pending list. ``make signoff`` ended::

    lane: SIGNOFF PASS cmp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    top: SIGNOFF OPEN waxwing_cmp (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make signoff: failed: partition-checks

The whole run took 6 hours 30 minutes from the lane's synthesis to the
end of the strip's sign-off, beside trials on the same machine.

Result
~~~~~~

The run does not sign the design off, because the strip's electrical
check is open on one pin and the lane's utilization misses 52%. Release
1.0 is therefore not declared. The lane's utilization is a target that
four attempts have missed (*Lane closure runs*). The pin is the second of
its kind after an ECO round, and the ECO now keeps BUFx2 out of its
repair (*Lane pins and hold cells at the top*, run eco-top-8), which the
next clean run must confirm.
