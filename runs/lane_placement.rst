Lane placement
==============

These are the trial placements of ``cmp_lane`` (``make place-lane``): the
floorplan, power grid, scan swap, timing-driven global placement, scan
stitching, port buffers, electrical and setup repair, and detailed
placement. Timing is at SS with 5% derates, 30 ps setup uncertainty,
ideal clocks and wire parasitics estimated from placement (``4_place.timing.txt``
in the lane's build folder). Every run used 4 threads. Hold, routing and
the other corners were not run, so those columns stay empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Violating endpoints
     - Utilization
     - Placement congestion
   * - 1
     - first placement of the full RTL, die 130.464 x 144.72 um, reset
       budget 400 ps, no setup repair
     - -167.4
     - -77,456
     - 1,293
     - 49.2%
     -
   * - 2
     - reset budget 200 ps, setup repair (RVT and LVT) after the
       electrical repair
     - -2.4
     - -14.9
     - 13
     - 49.2%
     -
   * - 3
     - die 136.944 x 138.24 um, for a strip of about 5:1
     - -5.1
     - -23.6
     - 14
     - 49.1%
     - 1.115
   * - 4
     - scan enable freed for the electrical repair
     - -5.1
     - -23.6
     - 14
     - 49.7%
     - 1.115

Placement congestion is the router-based estimate of global placement
(``GPL-1005 Routability final weighted congestion``), where 1.0 means that
the worst tiles are full.

Run 1: the reset
----------------

Most failing endpoints were flops reached from ``rst_n``::

    port:rst_n -> u_config        610   -167.4  rst_n -> u_config.g_active[13].threshold[3]/D
    port:rst_n -> u_stats         258   -116.5  rst_n -> u_stats.run_sum[61]/D
    port:clk -> u_requant         259    -95.2  clk -> u_requant.code1[1][4]/D
    port:rst_n -> u_packer        109    -82.3  rst_n -> u_packer.accumulator[75]/D

With a 400 ps input budget the reset had 511 ps to reach 9,300 flops
through eight buffer stages. The top's last reset stage has one register
for each lane, which can stand in the channel beside the lane, so we cut
the budget to 200 ps (*Waxwing-CMP budgets*, section Lane ports) and let
setup repair size the reset tree. The 259 requantizer endpoints are a path
of 18 gates from ``u_input.head_data`` through the segment compare into
``u_requant.step1`` and ``code1``.

Run 2: setup repair
-------------------

Repair met every endpoint at its own estimate, and detailed placement took
back a few picoseconds::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -84.053 |    -2149.2 |    -9767.9 |    316 | u_requant.code1\[0\]\[33\]/D
    final |       3 |     255 |        9 |      0 |     5 |    +0.0% |    0.113 |        0.0 |        0.0 |      0 | u_coder.rd_release/D
    [INFO RSZ-0051] Resized 255 instances: 48 up, 0 up match, 0 down, 207 VT

The floorplan check then found chain 1 broken after 1,432 flops. Repair
had buffered a flop's output and moved the next flop's ``SI`` behind the
buffer, and the check followed only one buffer per net. It now searches
every buffer on the net.

Run 3: a square lane
--------------------

The lane was made close to square so the strip stays near 5:1 (*Waxwing-CMP
floorplan*). The worst paths were in the requantizer and the coder::

    Startpoint: u_requant.step2[0][8]
    Endpoint: u_requant.out_code[25]
       -5.1   slack (VIOLATED)
    Startpoint: u_coder.count_ones[1]
    Endpoint: u_coder.buffer_total[39]
       -2.7   slack (VIOLATED)

The electrical report showed the scan enable unbuffered, with a slew of
54 ns at about 9,300 ``SE`` pins::

    u_input.head_data[32]/SE              320.00 53959.24 -53639.24 (VIOLATED)
    scan_en                               320.00 45575.02 -45255.02 (VIOLATED)

``scan_en`` is held by case analysis in both modes, so repair treated the
net as constant and left it alone. Freeing it for the whole session was
tried first, and the placed lane then missed by 720 ps, because the scan
enable reached the ``ring_clk`` clock gates as if it were a ``clk`` signal
and timing-driven placement pulled cells toward those paths. The flow now
frees it for the electrical repair alone.

Run 4
-----

Electrical repair put 382 buffers on the scan enable, and the placed lane
has no slew, capacitance or fanout violation left at SS::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 382 buffers in 1 nets.

Setup repair started from 287 failing endpoints and -104.7 ps, and ended
at the same figures as run 3, because the scan enable reaches no path that
is timed in function::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -104.706 |    -3382.8 |   -10915.0 |    287 | u_requant.code1\[0\]\[32\]/D
    final |       5 |     294 |       15 |      0 |     7 |    +0.0% |    0.006 |     -400.0 |        0.0 |      0 | u_requant.out_code\[25\]/D

The lane meets the trial goal of -47 ps with 42 ps to spare. The
remaining misses are the requantizer's segment compare and code add
(``u_requant.step2`` to ``out_code``, 18 gates) and the coder's running
count (``u_coder.count_ones`` to ``buffer_total``). The flow from the
floorplan to the detailed placement took 6 min 24 s with 4 threads, and
synthesis 1 min 16 s.

Clock tree trial
----------------

``make clock-lane`` built a tree on the run 4 database, with buffers of the
LVT flavor, the clock wires estimated on M5, and the RAMs' clock pins taken
off the macro tree and hung on the leaf net of their nearest flop. It
reported, at SS with placement parasitics and no repair after the tree::

    clk       239.6 min  337.7 max latency (u_store.g_side[1].u_ram0.u_macro/clk)  98.1 skew
    ring_clk  195.9 min  248.0 max latency                                           52.1 skew
    worst slack max -46.2
    tns max -6444.2

The latest ``clk`` sinks are the RAM clock pins, which add 25 fF each to a
leaf net, so the skew of 98 ps is at the 100 ps target before the top's
trunk is added. The lane's insertion delay of up to 338 ps is above the
plan's 250 ps estimate. This was a single trial, not a closed stage: no
timing or hold repair followed it.

What was not run
----------------

No hold analysis, no fast corner, no clock tree in the run figures (ideal
clocks), and no routing, so the congestion figure is the placer's estimate
only. The timing comes from OpenROAD's placement parasitics, not from
extraction. The RTL changed between runs 1 and 2, so run 1 is not an exact
baseline for run 2.
