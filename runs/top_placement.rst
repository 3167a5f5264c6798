Top placement
=============

This is the first trial of ``waxwing_cmp`` past its floorplan: the power
grid (``make pdn-top``), timing-driven global placement with scan
stitching (``make global-top``), port buffers, electrical and setup
repair and detailed placement (``make place-top``), and a static drop
estimate (``make drop-top``). The lanes are read from their views written
at placement (``make views-lane``), before the lane's clock tree and
routing, so every figure here is an estimate. Timing is at SS with 5%
derates, 30 ps setup uncertainty, ideal clocks and wire parasitics
estimated from placement (``4_place.timing.txt`` in the top's build
folder). Every run used 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane timing view
     - WNS (ps)
     - TNS (ps)
     - Violating endpoints
     - Top region utilization
     - Placement congestion
   * - place-top-1
     - as written by ``make views-lane``
     - -3,630.3
     - -1,953,524
     - 1,124
     - 31.0%
     - 0.896
   * - place-top-1, timed again
     - clock insertion of the lane set to 0 (diagnosis only)
     - -149.3
     - -36,929
     - 538
     - 31.0%
     - 0.896
   * - place-top-2
     - clock insertion of the lane set to 0 (diagnosis only)
     - -1.8
     - -1.8
     - 1
     - 31.0%
     - 0.896

Top region utilization counts cells, taps and register files between
``u_lane1`` and ``u_lane2`` (channels included) over that part of the core,
18,909 um2. Placement congestion is ``GPL-1005 Routability final weighted
congestion``. Only ``make place-top`` as committed rebuilds run
place-top-1. Run place-top-2 is the same scripts on a copy of the lane's
SS view and is not a target.

Power grid
----------

The grid follows the plan. M1 and M2 rails and M5 straps (0.12 um, 5.76
um pitch, as in the lane) feed the top's own rows in the top region, the
channels and the bands. M6 straps (0.288 um, 8.64 um pitch) and M7 straps
(0.544 um, 10.8 um pitch) are kept off the lanes by the lane grid's
obstructions, so M6 and M7 stay free for the outer lanes' buses. An M8
and M9 mesh (1.6 um straps, 2.0 um apart, 21.6 um pitch) covers the whole
strip, and its M9 straps are the block's supply pins. Over each lane the
M8 straps drop to the lane's M5 supply pins through via stacks (about
180 for each net). The register files take their M4 pins from the M5
straps over them. Lanes and register files are found by their master
names.

- The floorplan defines tracks up to M7 only, and pdngen snaps straps to
  tracks, so it stopped at first with
  ``[ERROR PDN-0215] Unable to snap strap on M8 to grid, no routing grid
  defined for layer``. The grid stage now adds the kit's M8 and M9
  tracks. Signal routing still ends at M7.
- V6 arrays get a cut pitch of 0.078 um and V8 arrays 0.114 um, the
  values known to pass the kit's spacing rules. Neither DRC nor the GDS
  check has been run on this grid.
- ``check_power_grid`` finds both nets connected. pdngen leaves 88
  warnings ``[WARNING PDN-0110] No via inserted between M4 and M5 at
  (399.6840, ...)`` on VSS, where an M5 strap overlaps the east edge of
  two register files of FIFO 3 by 20 nm. Other straps cross the same
  files fully.

Placement
---------

Global placement put 1,384 um2 of the top's cells (after its own timing
repair) into 17,663 um2 of free area, and the scan chain of 2,323 flops
(chain 16) was stitched after it. The placement stage then added 911 port
buffers and 203 buffers of the electrical repair. Detailed placement moved cells 0.7 um on average and 71.9 um at
most.

The first global stage stopped in ``check_unconstrained``::

    Warning: There are 2 unconstrained endpoints.
      u_reset.u_sync.meta/D
      u_ring_reset.u_sync.meta/D

Both are the first stages of the reset synchronizers. The constraints
bound each of them with ``set_max_delay -ignore_clock_latency 941`` from
its port, and ``report_checks`` times that path (slack 874.5 ps), but
``check_setup`` lists every flop whose only arrival comes from an
unclocked port. The top's stages therefore use their own check, which
accepts such an endpoint only where a max-delay path reaches it, and stops
on every other finding of ``check_setup`` as before. Without the scan
chain the same check fails on the open ``SI`` pins, as it should.

Timing
------

Run place-top-1 is ruled by the lane's timing view. Every path into or
out of a lane carries a clock insertion of several nanoseconds::

    911.0 ^ u_lane3/clk (cmp_lane)
    -3666.5 -2755.5   macro clock tree delay
    -654.9 -3410.4   library setup time
    -3630.3   slack (VIOLATED)

The SS view gives ``clk`` a capacitance of 3,031 fF and clock tree paths
of 3,666 ps (min) and 7,918 ps (max). The lane's clock net has no tree at
placement, so ``write_timing_model`` took the delay of one unbuffered net
to about 9,300 flops as the lane's insertion delay. Setup repair then
spent its run on paths that it cannot mend (730 cells resized, 524 of them
upsized) and left the top's own paths alone. These figures say nothing
about the top.

To see the top's own paths we set both clock tree paths of a copy of the
SS view to 0, which matches the ideal clocks of this stage, and timed the
database of place-top-1 again. The worst paths were then:

- ``m_axis_tready`` to the merger's output and skid registers (-149.3 ps,
  467 endpoints). The ready has 420 ps of input delay and then drives the
  load enable of the merger's 256-bit output and skid registers through a
  buffer tree four levels deep.
- ``u_fifoK.write_low`` to the register files' ``wmask_in`` (-104.4 ps, 60
  endpoints), through a chain of seven ``BUFx6f`` that repair laid along
  the files.
- register file read data to ``u_fifoK.complete_blocks`` (9 endpoints),
  through 12 gates.

Run place-top-2 repeated the placement stage on that copy. Setup repair
met every endpoint at its own estimate with 218 resized cells (53
upsized, 165 swapped to LVT), and after detailed placement one endpoint
misses by 1.8 ps::

    final |       5 |     218 |        1 |      0 |     0 |    +0.0% |    0.032 |     -400.0 |        0.0 |      0 | u_merger.m_axis_tdata\[29\]/D
    Startpoint: u_fifo3.g_sram[0].u_sram.u_macro
    Endpoint: u_fifo0.complete_blocks[7]
                                  -1.8   slack (VIOLATED)

With the lane's clock taken as ideal, the paths across the lane boundary
have room in the database of place-top-1. The reset reaches
``u_lane3/rst_n`` with 36.2 ps of slack, the lane words and ``sync_hold``
reach the top with 311 ps or more, and ``sync_drop`` reaches the lanes
with 387 ps.

Electrical
----------

Run place-top-1 leaves 17 slew violations, 16 of them on the
``ring_out_data`` output buffers::

    output5045/A                          320.00  429.00 -109.00 (VIOLATED)

``u_lane3`` drives ``ring_out_*`` from its north edge at (628, 144) um.
The ``ring_out_*`` pins stand on the east edge at mid-height, where lane
3 reaches the core edge and leaves no row, so the output buffers were
legalized into the south band at (693, 4) um and each net runs about 200
um. The ``ring_in_*`` pins on the west edge have the same shape against
lane 0 (127 ps through the input buffer), with no violation. The 17th
violation is ``u_ring_reset.u_sync.q/D``. Ring pins in the north band
next to the outer lanes' ring pins would remove these wires. Run
place-top-2 has the same 17 and four more, up to 15 ps over, on two of
the buffer chains that drive the register files' write masks.

Reset fan-out
-------------

The lane budgets assume that the register behind each lane's
``rst_n`` and ``rst_early_n`` stands in the channel beside that lane
(*Waxwing-CMP budgets*, section Lane ports). The netlist has no such
registers. Synthesis merged the five copies of each fan-out stage, so one
``u_reset.rst_early_out_n[0]`` and one ``u_reset.rst_out_n[0]`` drive all
four lanes and the top's own logic. The placement stage reports the
distance from each pin to its register (``4_place.reset.txt``):

.. list-table::
   :header-rows: 1

   * - Lane pin
     - Register
     - Distance (um)
   * - ``u_lane0/rst_n``
     - ``u_reset.rst_out_n[0]``
     - 194.8
   * - ``u_lane0/rst_early_n``
     - ``u_reset.rst_early_out_n[0]``
     - 224.5
   * - ``u_lane1/rst_n``
     - ``u_reset.rst_out_n[0]``
     - 49.6
   * - ``u_lane1/rst_early_n``
     - ``u_reset.rst_early_out_n[0]``
     - 79.3
   * - ``u_lane2/rst_n``
     - ``u_reset.rst_out_n[0]``
     - 83.2
   * - ``u_lane2/rst_early_n``
     - ``u_reset.rst_early_out_n[0]``
     - 59.6
   * - ``u_lane3/rst_n``
     - ``u_reset.rst_out_n[0]``
     - 228.4
   * - ``u_lane3/rst_early_n``
     - ``u_reset.rst_early_out_n[0]``
     - 204.7

The assumption of about 20 um is not met for any lane. With the lane's
clock taken as ideal, the reset still met the lane's 200 ps budget (slack
36.2 ps at lane 3), through a buffer tree of the shared register. The
registers must be kept apart in synthesis before they can be placed by
lane.

Static drop
-----------

``make drop-top`` runs ``analyze_power_grid`` on the placed database with
the block fed over all of M9. M8 and M9 get the resistances of the
extraction rules (8.4e-3 and 8.9e-3) by ``set_layer_rc``, because the kit
gives them none. We set this from the start, so the analysis was not run
without it. Each register file counts 3 mW and each lane 80 mW, from
``report_power`` on the placed lane at SS with the default activity (79.2
mW, before its clock tree). The top's cells take their power from the SS
Liberty with the default activity. The supply is 0.7 V.

.. list-table::
   :header-rows: 1

   * - Net
     - Total power
     - Worst drop
     - At
     - Worst drop at a standard cell
   * - VDD
     - 380 mW
     - 38.8 mV (5.54%)
     - ``u_lane3`` terminal
     - 21.1 mV (3.0%), ``u_fifo1.write_enable``
   * - VSS
     - 380 mW
     - 77.2 mV (11.02%)
     - ``u_lane3`` terminal
     - 19.5 mV (2.8%), ``place4103``

Both exceed the top's share of 2%, and we do not judge the grid by them
yet:

- The analysis reports one terminal for each lane, at the lane's centre
  on M1, so it appears to sink the lane's whole current at one node. The
  lane spreads it over 24 supply straps and about 180 via stacks for each
  net, so the figure at the lanes is likely pessimistic, by an amount not
  known yet.
- The worst standard cells sit in the row between the upper and lower
  register file pairs of FIFO 1. Its rails have M2 to M5 via stacks every
  5.76 um, and the M5 straps over the files have M6 vias, so we have not
  found the cause of 3% at a cell that draws microwatts.
- The layer resistances are the platform's, which sign-off does not use.

Global route trial
------------------

As a check of the layer plan, and not as a stage of the flow, we ran
``global_route -allow_congestion`` on the database of place-top-1 with
signals on M2 to M7::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1606316        144753            9.01%             0 /  0 /  0
    M7             2746738         10542            0.38%             0 /  0 /  0
    Total          8010349        405624            5.06%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 257760 um

Nothing overflows. Over ``u_lane1`` and ``u_lane2`` the route guides lie
on M6 (1,876 and 2,146 gcells) and M7 (638 and 724), so the buses of
lanes 0 and 3 cross the inner lanes as planned. About 25 guides on M4 and
M5 fall just inside the lanes' edges, at their pins.

Early sign-off
--------------

``signoff run --early`` on the placed top (``4_place.odb``, lane views
from placement) gave ``SIGNOFF PARTIAL`` with lock, placement (taps on
all 9,483 cells in rows), exceptions, constrained and sdc passing. Its
constrained check notes ``timed by set_max_delay alone, with no port
budget: ring_rst_n, rst_n``, which agrees with the flow's own check above.
This run is not a make target, and it judges no slack.

What was not run
----------------

- The clock trunk, the clock tree, hold repair and the FF corner.
- Global routing as a stage of the flow.
- DRC of the grid's via arrays.
- A placement check of the top against its floorplan targets (the check
  script covers the lane only).
