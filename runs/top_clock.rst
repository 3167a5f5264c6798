Top clock tree, second structure
================================

Run route-top-3 left the top's clock as the main miss: taps 82 ps apart
once routed, the top's own registers spread over 196 ps, a flat skew of
268 ps, and hold repair that took 19.1% of the top's cell area. These
runs rebuilt the top from its placement of run place-top-3, on the lane
views of run eco-1, with the clock stage of commit c2f6215 and the tap
balance and ECO stages that followed it (runs cts-top-2 to eco-top-1).

Causes
------

Three causes were read from the reports of route-top-3 and of trial
clock stages:

- The trunk ran from the root to all four taps. Its east half took 64 um
  of M2 and M3 (read from the routed DEF), so lane 3 saw its clock 71 ps
  after lane 0 although both taps stand 208 um from the root. Clock nets
  were allowed on M2 to M7.
- The top's register tree held the first write stage of FIFOs 0 and 3,
  which stands in the channels beside the outer lanes, so the tree
  builder spread one tree over 306 um. Neighbouring flip-flops of one FIFO
  were then 120 ps apart at FF::

      Startpoint: u_fifo3.write_word[2]   234.7  clock network delay
      Endpoint:   u_fifo3.write_word[3]   356.0  clock network delay
                                          -52.5  slack (VIOLATED)

- Padding took its step from the first pad, which drives a large root
  buffer and is slower than the ones after it, so the register tree
  ended 54 ps short of its target. The register files, 30 ps ahead at SS,
  were 8 ps behind the registers at FF, because their branch is mostly
  pads.

A first trial that only dropped the trunk's double width (commit f9b813d)
made the trunk slower and stopped hold repair at the clock stage::

    [INFO RSZ-0032] Inserted 3636 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Fixes
-----

- One repeater at each edge of the top region drives both taps of its
  side, so every lane sees the same buffers.
- The channel flip-flops get a tree of their own in each channel, fed
  from the side repeater's net.
- Pads are added one at a time until the branch is within half a step of
  its target. The register files stand 60 ps ahead at SS.
- Clock nets route on M4 to M7, the platform's own lower limit for
  clocks.
- After detailed routing, a tap balance stage pads every tap earlier than
  the latest on the extracted parasitics, and an ECO stage repairs setup
  and hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Flat skew at SS (ps)
     - Latest insertion at SS (ps)
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold buffers
   * - route-top-3 (first structure)
     - 268.0
     - 614.0
     - -35.0
     - -35.7
     - 5,031
   * - cts-top-2, after repair
     - 98.3 before repair
     - 530.0
     - -2.5
     - 7.6
     - 2,008
   * - grt-top-2, after repair
     - 91.7
     - 539.1
     - 0.7
     - -57.3
     - 2,147
   * - route-top-4, extracted
     - 100.5
     - 496.4
     - 0.0
     - 6.5
     - 2,147

Detailed route of route-top-4 ended with 0 violations in eight passes
(the first structure held at 21 markers on the trunk). The taps came out
at 179.5, 217.6, 217.4 and 187.6 ps, so the outer taps, whose wires
cross the inner lanes on M6 and M7, were 30 to 38 ps early. The tap
balance stage padded lane 0 with two pads and lane 3 with one, and each
channel tree with one.

The detailed route of each ECO round took 20 minutes or more for a
handful of nets, because the router's first pass covers the whole top.

Sign-off of eco-top-1 (signoff-top-2)
-------------------------------------

The whole sign-off run on the final database of eco-top-1, with the lane
of eco-1, ended::

    SIGNOFF FAIL waxwing_cmp (not signed off): 20 passed; failed: routing,
    drc, lvs, parasitics; open: ir, slack, clocks, electrical, levels

Hold now passes at every corner (+7.9 ps at FF), the output budgets pass,
and hold buffers take 9.72% of the top's cell area (2,311 buffers), under
the 10% target. Setup misses by 0.06 ps on one endpoint
(``u_merger.lane[0]`` to ``u_merger.m_axis_tdata[56]``). The failures:

- ``routing``, ``lvs`` and ``parasitics`` fail on one open net,
  ``clk_tap_u_lane3_pad0``, the tap balance's pad in front of lane 3's
  tap. The pad was added before the incremental route started, and it
  stood where legalization did not move it, so its new net never became
  a net to route. The stage now adds its pads inside the incremental
  route, and every ECO round stops on a net left without wires (commit
  2d158cf). The flat timing and clock report scripts stopped on the same
  net, which has no parasitics.
- ``drc``: 208 ``M6.W.2`` (vertical M6 over 640 nm) and 34
  ``V7.M7.EN.1`` markers on 210 of 1,050 windows. Their places lie on the
  VSS via stacks from the M8 mesh down to the lanes' M5 pins
  (``via6_7_120_1600`` and an M6 fill patch 1.54 um tall, read from the
  DEF at 546.336, 68.88 um). The M8 straps are 1.6 um wide, so each stack
  has M6 and M7 pads 1.6 um tall, above the kit's 640 nm. The same
  markers in signoff-top-1 were put down to the trunk's double width,
  which was wrong.
- ``electrical``: data slew on five pins at SS (``wire1248/A`` 395 ps
  against 320 ps), on long wires that repair buffered. The ECO stage now
  repairs slew first.
- ``clocks``: clock slew at TT of 200 ps at ``u_ring_reset.u_sync.q/CLK``.
  The placer put that flip-flop 140 um from the first stage of its
  synchronizer, by the lanes' ring pins, and one buffer at the ring
  clock's entry drives both.
- ``ir``: 4.66% on VDD and 5.11% on VSS, as before (record *Top power
  grid trials*).

Second ECO pass (eco-top-2, signoff-top-3)
------------------------------------------

The tap balance and ECO stages of commit 2d158cf ran again on
route-top-4. The balance stage added the same five pads, now inside the
incremental route, and its new check found no net without wires. The
ECO stage repaired slew on 27 nets (37 buffers) and rerouted 65 nets to
0 violations. Extracted, setup at SS read -0.1 ps and hold at FF +7.7 ps.

Sign-off without the DRC and mutants checks (signoff-top-3; both ran in
signoff-top-2 and the grid and RTL are unchanged) ended::

    SIGNOFF FAIL waxwing_cmp (not signed off): 15 passed; failed: routing,
    lvs, parasitics; open: ir, slack, clocks, electrical, levels

Routing, LVS and parasitics failed only because their pending rows from
signoff-top-2 had nothing left under them (``nothing fails under the
pending row ... remove the row``), and the rows are removed. Slew is over
on two pins (``_06616_/A`` 355.3 ps), setup misses by 0.07 ps on the same
merger endpoint, and the ring synchronizer's clock slew and the static
drop stand as before.

The project's own checks on this top with the lane of eco-1:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func SS
     - setup -54.8 ps (TNS -191.0 ps) at ``u_lane0/u_packer.spare[115]/SI``;
       hold +19.2 ps
   * - flat timing, func FF
     - setup +133.3 ps, hold +4.7 ps
   * - flat timing, shift SS and FF
     - pass (hold +24.5 and +6.2 ps)
   * - clock report, SS
     - skew 104.3 ps against 100 ps, from ``u_fifo3`` register file
       (408.8 ps) to a lane SRAM (513.1 ps); insertion 513.1 ps
   * - clock report, FF
     - skew 78.3 ps, insertion 321.9 ps (for information)
   * - partition checks
     - top hold buffers 9.70% (2,311); lane utilization 52.2% fails

The register files' 60 ps advance sets the flat skew, and an advance of
about 55 ps would meet the limit at SS. The flat setup miss has not been
read beyond its endpoint.
