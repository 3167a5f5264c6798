Top closure trials
==================

These trials build the strip again on the lane of run eco-3, with its
views written anew by the views stage of commit dcfadc4 (stated pin
slews, ``max_transition`` on every input pin, ``max_capacitance`` of 5 fF
on every output pin). They test the top's fixes before the lane of the
closure runs is ready: the power grid, the reset fan-out, the global
route of the clock trunk and the tap balance. They ran through make in a
separate checkout and build folder, with 4 threads and 8 for detailed
route, balance and the ECO, on the flow of commit bbd927f and the fixes
below.

Reset fan-out
-------------

Run eco-top-3 had the early reset registers of lanes 0 and 3 about 153 um
from their lane pins. The placement stage first moved both reset
registers of each lane beside the lane's reset pins (place-top-5). The
report of the new stage read the early pins of lanes 0 and 3 still at
315 and 320 ps against the 200 ps budget (ideal clocks): each early
register's scan output fed the next flop of its chain in the top region,
150 um away, because the chains had been stitched by location before the
move (28 fF and 361 ps of slew on the register's output). The inverter
that turns the scan flop's QN into the reset had also stayed behind.

The move now happens in the global placement stage, before stitching,
and takes the inverters and buffers between the register and the pin
along (place-top-6)::

    pin                  register                            distance   arrival    budget   slack
    u_lane0/rst_n        u_reset.g_fanout.g_output\[0\].late_n    1.9 um  123.1 ps  200.0 ps   76.9
    u_lane0/rst_early_n  u_reset.g_fanout.g_output\[0\].early_n    1.9 um  132.3 ps  200.0 ps   67.7
    u_lane3/rst_n        u_reset.g_fanout.g_output\[3\].late_n    4.2 um  124.7 ps  200.0 ps   75.3
    u_lane3/rst_early_n  u_reset.g_fanout.g_output\[3\].early_n    4.3 um  139.1 ps  200.0 ps   60.9

All eight reset pins are within 60.9 ps of the budget at placement.

Clock trunk in global route
---------------------------

The first global route of the trial (grt-top-4) took the west trunk,
``clk_west``, from the top region over lane 1 to lane 0's tap through 274
um of M6 and 280 um of M7 guides, where run grt-top-3 had 140 um of M6.
Lane 0's tap came at 405.8 ps against 257.6 ps for lane 1, hold repair
put in 1,778 buffers, and setup read -173.7 ps at SS and -44.6 ps at FF.

A scratch session on the same clock-tree database reproduced the route
only with the timing set-up loaded (Liberty, SDC, propagated clocks): the
router then treats a share of nets as timing-critical and routes them
otherwise. With ``-critical_nets_percentage 0`` the same session gave 154
um of M6 and 29 um of M7, and lane 0's tap at 266.1 ps. Every global
route of the top now names no critical nets (grt-top-5).

Power grid
----------

Sign-off read 2.48% of static drop on VDD (signoff-top-4), worst at the
register files' clock buffers in the pair channels of the top region.
The sixteen register files draw 8.9 mW each in that analysis, about three
times the power density of a lane. At the worst cell 11.7 mV fell between
the M9 sources and the M5 via stack at the west end of its row, and 5.7
mV along 1.5 um of M1 rail from that stack to the buffer::

    362.4480 0.688257 PHY_EDGE_ROW_439_8_Left_6399
    363.0420 0.685773 FILLER_439_6706
    364.0140 0.682608 clk_fifo2_buffer

A pair channel is 4.6 um wide and its rows 2.43 um long, so with M5 pairs
every 2.88 um a row gets one stack at one end. M5 and M7 now have pairs
every 1.44 and 5.4 um in the top region, channels and bands. The flow's
drop estimate on the placed strip, which has no clock tree and counts 3
mW over each register file's Liberty power, read 1.67% on VDD and 1.14%
on VSS (1.70% and 1.56% on place-top-4), with the worst cells now at the
lanes' centres.

Sign-off's drop check alone (``signoff run --only ir``) on the routed and
balanced trial (balance-top-3, copied as the final database of that
build) read::

    drop/VDD pass 0.962 % (at most 2), 6.73 mV at clk_fifo0_buffer (306.558, 119.61)
    drop/VSS pass 1.3079 % (at most 2), 9.15 mV at clk_fifo0_buffer (306.558, 119.34)

against 2.48% and 2.33% on eco-top-3. With the lane's 0.86% (signoff-3)
the two levels add to 2.17% at most, within the specification's 3%. The
worst cell is still a FIFO clock buffer in a pair channel. The pending row
of the top's drop is removed. This was read on the trial's database
before its ECO, and on the lane of eco-3.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Taps at SS (ps)
     - Notes
   * - place-top-5
     - placement
     -
     -
     -
     - reset registers moved after stitching, stopped
   * - place-top-6
     - placement
     - +1.2
     -
     -
     - reset registers moved before stitching
   * - cts-top-4
     - clock tree
     - -4.3
     - +7.3
     - 240.3, 252.1, 252.1, 242.2
     - 1,877 hold buffers (1,840 in cts-top-3)
   * - grt-top-4
     - global route
     - -173.7
     - -2.2
     - 405.8, 257.6, 254.6, 238.9
     - west trunk in M7 jogs, stopped
   * - grt-top-5
     - global route
     - -33.7
     - -0.4
     - 266.1, 255.4, 254.9, 239.1
     - no critical nets; 430 hold buffers (77 in grt-top-3)
   * - route-top-6
     - detailed route
     - -1.1
     - -2.8
     - 213.1, 220.1, 218.2, 188.3
     - 0 routing violations
   * - balance-top-3
     - tap balance, two rounds
     - -6.4
     - +1.9
     - 213.3, 220.2, 218.0, 224.1
     - 3 pads, 0 routing violations
   * - eco-top-4
     - ECO
     -
     -
     -
     - detailed route crashed, then stopped (see below)
   * - place-top-7
     - placement, lane of eco-4
     - +2.8
     -
     -
     - reset pins 56.7 to 117.8 ps within budget
   * - cts-top-5
     - clock tree
     - -15.3
     - +9.0
     - 241.1, 254.0, 251.8, 247.5
     - 2,207 hold buffers
   * - grt-top-6
     - global route
     - -15.8
     - -2.8
     - 247.1, 262.9, 258.3, 259.0
     - 268 hold buffers, no overflow
   * - route-top-7
     - detailed route
     - -3.9
     - +5.8
     - 194.1, 227.3, 222.0, 203.5
     - 0 routing violations

Tap balance in rounds
---------------------

The balance stage of the trial (balance-top-3) padded lane 3's tap in
two rounds, each read back from the routed and extracted database::

    round 0, u_lane3: tap at 188.3 ps, latest tap 220.1 ps, 1 pads
    round 1, u_lane3: tap at 205.4 ps, latest tap 220.2 ps, 1 pads
    round 2, u_lane3: tap at 224.1 ps, latest tap 224.1 ps, 0 pads

The taps ended 10.8 ps apart, from 35.8 ps after route. The top's own
register tree stayed 23 ps later than its target (484.3 ps against
461.4), which padding cannot correct, and its registers spread from
446.0 to 509.9 ps. The top's view of the flat insertion read 409.6 to
509.9 ps, 100.4 ps of skew.

ECO
---

The ECO of the trial (eco-top-4) repaired 13 slew and 37 load misses at
the lane pins with 18 buffers, setup with 4 resized cells and hold with
one buffer, and rerouted 38 nets. Its detailed route stopped with a
segmentation fault after track assignment. Run again unchanged, its first
pass read 224,392 violations at 20% and 252,581 at 30%, where the tap
balance's reroute of the same strip read 4,764 at 20% and the ECO of
eco-top-3 174. It was stopped. A listing of the 22 cells that the ECO
adds, resizes or moves showed none outside the rows.

Two trials of the ECO script on a copy of balance-top-3 narrowed it down.
Without ``-critical_nets_percentage 0`` on the incremental route the first
pass read the same 224,392 violations at 20%. With ``repair_design`` left
out, so that only 6 nets were rerouted, it read 225,186 at 20% and
253,384 at 30%. The database itself is the cause, not the ECO's edits:
every later route of it starts with over 220,000 violations, although the
balance stage's own second reroute ended with none and every net has its
wires. The same database check on balance-top-2, which had one round,
finds nothing different, and its ECO routed. The flow therefore ran one
balance round (``balance_rounds`` 1).

The ECO of balance-top-6, which had one round, met the same thing
(``Completing 20% with 218646 violations``), so the number of rounds was
not the cause. The balance stage of commit bbd927f saves its database
after the extraction of its last round, while the route and final
stages, and the balance stage before that commit, save it ahead of
extraction, which drops the router's patches. Balance-top-2 came from the
earlier stage. The stage now saves the database ahead of each
extraction.

Tap pads on the routed strip
----------------------------

The strip on the lane of eco-4 (route-top-7) reached its tap balance with
the taps at 194.1, 227.3, 222.0 and 203.5 ps at SS. The balance stage
(commit d3bfbd5) put one pad on the inputs of lane 0's and lane 3's taps,
and its measurement after the reroute read them far later than one pad's
25.4 ps (balance-top-4)::

    round 0, u_lane0: tap at 194.1 ps, latest tap 227.3 ps, 1 pads
    round 0, u_lane3: tap at 203.5 ps, latest tap 227.3 ps, 1 pads
    round 1, u_lane0: tap at 246.2 ps, latest tap 293.7 ps, 2 pads
    round 1, u_lane3: tap at 293.7 ps, latest tap 293.7 ps, 0 pads
    ss max worst -86.2 total -162.0
    ff min worst -46.7 total -6359.5

A comparison of the extracted nets before and after showed the cause.
Only 4 nets were rerouted, but two of them were the side nets
``clk_west`` and ``clk_east``, which feed both taps of their side from the
repeater beside the inner lane. A pad on an outer tap's input moves that
net's end pin, so the whole side net was routed again, and it came back
with 8.5 and 11.3 fF more wire (17.2 to 25.7 fF and 20.4 to 31.7 fF). The
east channel's register tree, on the same side net, was 71 ps later too.

The pads now go after the tap buffer, so that only the tap's short
output net is routed again. A first version used the pad buffer of the
clock stage (BUFx2) for this (balance-top-5). The side nets kept their
wire, but each pad added 44.9 and 46.5 ps, because the BUFx2 drove the
lane's clock pin with a slower edge than the BUFx12 tap. The taps ended
at 239.0, 225.0, 221.0 and 250.0 ps, setup at -42.5 ps. Each output pad
is now a copy of the tap buffer (balance-top-6, commit b85751a)::

    round 1, u_lane0: tap at 216.3 ps, latest tap 227.1 ps, 0 pads
    round 1, u_lane1: tap at 225.0 ps, latest tap 227.1 ps, 0 pads
    round 1, u_lane2: tap at 221.0 ps, latest tap 227.1 ps, 0 pads
    round 1, u_lane3: tap at 227.1 ps, latest tap 227.1 ps, 0 pads

.. list-table::
   :header-rows: 1

   * - Run
     - Pads on lanes 0 and 3
     - Taps at SS (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Flat skew, top view, SS / FF (ps)
   * - route-top-7
     - none
     - 194.1 to 227.3
     - -3.9
     - +5.8
     - 119.3 / 68.4
   * - balance-top-4
     - BUFx2 on the tap input
     - 221.6 to 293.7
     - -86.2
     - -46.7
     - 158.2 / 134.9
   * - balance-top-5
     - BUFx2 on the tap output
     - 221.0 to 250.0
     - -42.5
     - +1.3
     - 115.1 / 87.9
   * - balance-top-6
     - copy of the tap on its output
     - 216.3 to 227.1
     - -19.6
     - +6.2
     - 97.0 / 78.7

The setup loss at balance-top-6 comes from the later outer taps, and the
ECO repairs it. The flat skew in this table is the top's own view, which
adds the lane's insertion range from its timing views to each tap. The
register trees' roots were not padded in any of the three runs.

The strip on the lane of eco-4
------------------------------

The ECO of balance-top-7 (eco-top-6) started its detailed route with 54
violations at 20% and ended with none. It inserted 12 buffers on 41 nets
for 12 slew and 29 load misses, swapped 2 cells' thresholds for setup,
found no hold miss and rerouted 28 nets. The final stage and the GDS
followed. The project's own checks then ran on this strip with the lane
of eco-4 (commit 71264b8, working build):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Top timing, top's view (eco-top-6, final)
     - setup +8.6 ps at SS, hold +6.2 ps at FF, no routing violations
   * - Clock report at SS
     - skew 96.2 ps, insertion 548.9 ps: pass. Taps 223.9 to 233.7 ps,
       each lane's sinks over 76.3 ps, top flops 479.2 to 527.5 ps,
       register files from 452.6 ps
   * - Clock report at FF
     - skew 74.1 ps, insertion 348.6 ps (information)
   * - Flat timing, func SS
     - setup -18.5 ps at ``u_lane0/u_coder.buffer_word[330]/SI`` from
       ``scan_in[1]``: fail
   * - Flat timing, func FF and shift
     - hold +1.9 ps (func FF), +3.5 ps (shift FF); shift setup passes
   * - Lane pin slew and load
     - 11 input pins over ``max_transition`` at SS and 12 at FF, 15 and
       18 output pins over 5 fF: fail
   * - Partition checks
     - lane utilization 52.1% (eco-4): fail; top hold buffers 11.61% of
       cell area (2,916) against 10%: fail
   * - Sign-off (signoff-top-5)
     - SIGNOFF FAIL, 28 checks passed, electrical failed: 6 lane input
       pins over their slew limit (worst ``u_lane2/ring_clk`` 93.2 ps
       against 30 ps at SS) and 6 to 8 lane ring outputs over 5 fF (up to
       6.7 fF). Setup +6.7 ps, hold +6.2 ps, drop 1.67% VDD and 1.47%
       VSS, DRC (210 of 1,050 windows) and LVS clean, mutants 30/30 and
       19/20, power 318.6 mW

The flat setup miss is on the same port path as on eco-top-3. The port's 400 ps of
input delay and about 280 ps of the top's buffered wire reach the lane's
``scan_in[1]`` pin at 1,185.7 ps, and five buffers inside the lane (four
of them the lane's own hold buffers on that input) add 164.9 ps before
the scan input. The top's view of the same path met setup, so the lane
view's setup arc for ``scan_in[1]`` is at least 27 ps kinder than flat
timing. That was not traced further.

The slew failures are at the lanes' clock pins (``clk`` 38.0 to 38.2 ps
and ``ring_clk`` 75.1 to 87.4 ps at FF, against 21 ps) and at two data
pins within 2.5 ps of their limit. The check reads the slew at the first
cell inside the lane, because OpenSTA gives a hierarchical pin no slew of
its own, so the lane's own wire from its pin to its root buffer counts
against a limit that the views state at the pin. For the clock pins that
is most of the figure. The check should compare the flat slew at that
cell with the slew that the lane's own sign-off saw there, and was not
changed in this session. The load failures are the top's wire on ring
outputs (up to 5.5 fF of wire and 0.6 fF of pins against 5 fF). The top's
own timing of its final database reads them as well (``u_lane2/ring_out_data[9]``
at 6.57 fF at FF), so the ECO's ``repair_design``, which repaired 29 other
load misses, left these nets, whose drivers are the lanes' output pins.
A buffer beside each such pin, placed by the flow, is the likely fix and
was not tried.

The top's hold buffers came to 2,916 (2,207 of them in the clock stage
of cts-top-5), against 2,010 in eco-top-3 on the lane of eco-3. The
cause was not looked into.

Not done
--------

- No final database, flat timing or clock report of the trial on the
  lane of eco-3.
- The strip on the lane of eco-4 was built in the working build, stage
  by stage and with two stages redone, not by one ``make signoff`` from a
  clean checkout.
- The ``ring_clk`` drive at the lanes' pins, the top's load on the lane
  ring outputs, the flat setup miss at ``scan_in[1]`` and the top's hold
  buffer share were found on eco-top-6 and not fixed.
- The lane pin slew check of the flat timing reads the slew inside the
  lane, and was not changed to compare against the lane's own figure.
