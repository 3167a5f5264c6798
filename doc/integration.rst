Waxwing-CMP integration notes
=============================

Waxwing-CMP is a strip of 696.384 x 146.88 um that the chip places between
the link receiver to the north and the DMA engine to the south. Four lanes
stand in a row, with the top region (lane FIFOs and merger) between the
two middle lanes. Pixel streams enter the north edge above their own
lanes, the output stream and the clock leave and enter at the centre of
the south edge, and the configuration ring runs from the west edge to the
east edge.

These notes describe release 1.1 (commit bf737eb), which is **signed
off**. Every figure below names the run that gave it (*Runs*). All of them
come from the release 1.1 run unless a row says otherwise. That run built
the lane with ``make gds-lane views-lane-final`` in a clean clone of
commit a3e075b and then ran ``make signoff`` in the same clone at commit
bf737eb, whose changes touch only the top's flow and the pending list, so
no lane stage was built again (*Release runs*, section Release 1.1). The
lane's final database is rel4-lane, and its sign-off signoff-8 ends in
SIGNOFF PASS with 28 checks passed. The strip's final database is
rel4-top, built on that lane, and its sign-off signoff-top-11 ends in
SIGNOFF PASS with 29 checks passed. Every own check of the run passes,
and no item is pending. Flat figures come from both levels' netlists and
the stitched SPEF of rel4-top with rel4-lane. Pin positions were read
from the strip's final database of rel4-top.

Release 1.0 (commit 0b995d1) was not signed off, because its lane missed
the specification's utilization of 52% with 52.15%. The lane of release
1.1 fills 51.1% of its core (rel4-lane).

Outline and orientation
-----------------------

The strip was built and checked only as drawn (R0), with its north edge
facing the link receiver. Mirrored about the y axis (MY) it would keep the
pixel inputs north and the output south and move the ring's entry to the
east edge. That orientation was not built or checked. Any orientation that
flips north and south puts the pixel inputs on the DMA engine's side.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - Die, origin at the south-west corner
     - 696.384 x 146.88 (102,285 um2)
   * - Core
     - x 0.864 to 695.52, y 1.08 to 145.8
   * - ``u_lane0``, R0
     - x 0.864 to 138.24
   * - ``u_lane1``, R0
     - x 146.448 to 283.824
   * - Top region
     - x 292.032 to 404.352, with the 16 register files at x 296.352 to
       400.616 and y 69.12 to 139.44
   * - ``u_lane2``, MY
     - x 412.56 to 549.936
   * - ``u_lane3``, MY
     - x 558.144 to 695.52
   * - Lanes in y
     - 4.32 to 142.56, with bands of 3.24 um above and below for the top's
       port buffers and repeaters

Every lane's output edge faces the top region, so lanes 2 and 3 are
mirrored copies of the one hardened lane. Signal pins sit on the kit's M6
and M7 tracks counted from the strip's origin (``0.016 + 0.064n`` um), so
the origin must fall on a multiple of 0.064 um of the chip's own grid.

Pins
----

Coordinates are pin centres along the edge, read from rel4-top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
     - Pin (um)
   * - ``s0_axis_*`` (140)
     - north
     - M7
     - x 2.256 to 136.784
     - 0.768 to 0.896
     - 0.032 x 0.256
   * - ``s1_axis_*`` (140)
     - north
     - M7
     - x 147.856 to 282.384
     - 0.768 to 0.896
     - 0.032 x 0.256
   * - ``s2_axis_*`` (140)
     - north
     - M7
     - x 413.968 to 548.56
     - 0.768 to 0.896
     - 0.032 x 0.256
   * - ``s3_axis_*`` (140)
     - north
     - M7
     - x 559.568 to 694.096
     - 0.768 to 0.896
     - 0.032 x 0.256
   * - ``m_axis_*`` (261)
     - south
     - M7
     - x 298.384 to 385.616
     - 0.32 to 0.384
     - 0.032 x 0.128
   * - ``clk``, ``rst_n``, ``scan_en``
     - south
     - M7
     - x 385.936, 386.256, 386.64
     - 0.32 to 0.384
     - 0.032 x 0.128
   * - ``scan_in``, ``scan_out`` (17 each, interleaved)
     - south
     - M7
     - x 386.96 to 398.032
     - 0.32 to 0.384
     - 0.032 x 0.128
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - west
     - M6
     - y 63.696 to 83.152
     - 0.512 to 0.576
     - 0.128 x 0.032
   * - ``ring_out_valid``, ``ring_out_data``
     - east
     - M6
     - y 63.76 to 83.152
     - 0.576 to 0.64
     - 0.128 x 0.032
   * - ``VDD``, ``VSS`` (64 each)
     - over the whole strip
     - M9
     - see Power
     - 10.8 per net
     - 1.6 wide, y 1.071 to 145.809

Each ``sK_axis_`` pin stands straight above the matching pin of lane K.
Within a group the order from west to east is ``tdata[0]`` to
``tdata[127]``, ``tvalid``, ``tready``, ``tlast`` and ``tuser[0]`` to
``tuser[8]`` for lanes 0 and 1, and the reverse for the mirrored lanes 2
and 3. The ``tdata`` row of every lane has a gap of 18.8 um at the lane's
centre, over the lane's own ring pins. On the south edge ``m_axis_tdata[0]``
is the westernmost pin, followed by the rest of ``m_axis_*``, the clock,
reset and scan enable, and ``scan_in[c]`` beside ``scan_out[c]`` for ``c``
from 0 to 16.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clocks
     - Wire by layer (mm)
     - Supply
     - Run
   * - Lane
     - M2 to M5
     - M4 to M5
     - M2 71.0, M3 122.4, M4 87.3, M5 30.8
     - rails on M1 and M2, M5 straps (the lane's pins)
     - signoff-8
   * - Strip
     - M2 to M7
     - M4 to M7, trunk at double spacing
     - M2 48.2, M3 54.3, M4 20.6, M5 23.7, M6 78.5, M7 17.9
     - rails, M5 to M7 straps off the lanes, M8 and M9 mesh
     - signoff-top-11

Both sign-off runs found no signal net above the level's top layer. Over
the lanes, M6 and M7 carry the buses of lanes 0 and 3, the clock wires to
the outer taps and the grid's via stacks. M8 and M9 carry only the
strip's supply mesh, and no M8 or M9 track is reserved for the chip's
wires. The gaps between the mesh's pairs (5.6 um on M9, 8.58 um on M8
outside the middle band) were not checked with foreign wires in them, for
DRC or for drop. The kit's Pad layer above M9 holds nothing of the strip
and is left to the chip.

Power
-----

The strip's supply pins are its M9 straps. The chip's grid must land on
all of them, because the drop analysis took every pin shape as an ideal
supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Net
     - Straps
     - Place (um)
   * - M9 (vertical, pins)
     - ``VSS``
     - 64, 1.6 wide
     - x 4.064 to 5.664, then every 10.8, up to 684.464 to 686.064
   * - M9 (vertical, pins)
     - ``VDD``
     - 64, 1.6 wide
     - x 7.664 to 9.264, then every 10.8, up to 688.064 to 689.664
   * - M8 (horizontal)
     - ``VSS``, ``VDD``
     - 15 pairs, 0.608 wide, 1.0 apart, full width
     - a band of three pairs at the lanes' middle (centres y 70.196 to
       78.236), six pairs every 10.8 above it and six below, and shorter
       straps along the core's north and south edges

The lanes' own supply pins are M5 straps (26 for each net, 0.12 um wide,
5.76 um apart), which the M8 straps reach through via stacks. The drop
limit of 3% per rail is shared as 1% for the lane from its M5 pins and 2%
for the strip from its M9 pins to the lanes' pins.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - Lane (41.4 mW)
     - 0.32% (2.23 mV)
     - 0.82% (5.71 mV)
     - 1%
     - signoff-8
   * - Strip (317.8 mW)
     - 1.66% (11.6 mV), at ``u_lane0``
     - 1.17% (8.18 mV), at ``u_lane3``
     - 2%
     - signoff-top-11

The strip's drop analysis draws each lane's current at the middle of the
lane's supply pins. On VDD the worst point of the strip is that of
lane 0, and the four lanes read 11.5 to 11.6 mV. On VSS the worst point is
that of lane 3, and the four lanes read 7.8 to 8.2 mV. In the top region
itself the worst points are the clock buffers of a register file pair, of
FIFO 1 on VDD (5.90 mV) and of FIFO 3 on VSS (7.05 mV). We read these
point figures from the voltage files of signoff-top-11. Adding the two
levels' worst figures gives 1.98% on each rail, within the 3% of the
specification. This is a bound, not a measurement at one point. The SRAMs
have only the power that their Liberty and the sign-off's per-macro
figures give, so both drops are estimates.

Clock
-----

``clk`` enters at the south centre (x 385.936) and drives a root buffer
in the top region, one repeater at each edge of the top region for the
lane taps, the top's register tree and the register files' branch. In
that branch each FIFO has a buffer of its own, which drives one buffer
for each of its two register file pairs. A ``BUFx12`` tap stands beside
each lane's ``clk`` pin. Every port budget counts from the mean clock
arrival at the strip's registers, not from the pin, so the chip's tree
must treat the strip's ``clk`` pin as a sink with the insertion below and
balance its own registers that exchange data with the strip against it.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - Mean arrival at the port registers, which the port budgets count from
     - 468.3 ps (8.8 ps at most from it)
     - 272.8 ps (TT 343.8 ps)
     - signoff-top-11
   * - Lane taps ``u_lane0`` to ``u_lane3``
     - 236.8, 234.7, 234.0, 243.2 ps
     - 155.7, 139.1, 140.4, 155.6 ps
     - rel4-top with rel4-lane
   * - Register files
     - 481.7 to 487.7 ps
     - 282.6 to 287.2 ps
     - rel4-top with rel4-lane
   * - Top flip-flops
     - 465.2 to 514.5 ps
     - 267.2 to 298.6 ps
     - rel4-top with rel4-lane
   * - Lane flip-flops and SRAMs
     - 472.9 to 542.0 ps
     - 279.4 to 336.6 ps
     - rel4-top with rel4-lane
   * - Flat insertion, earliest to latest
     - 465.2 to 542.0 ps (limit 595 ps)
     - 267.2 to 336.6 ps
     - rel4-top with rel4-lane
   * - Flat skew
     - 76.7 ps (limit 100 ps)
     - 69.4 ps
     - rel4-top with rel4-lane
   * - Wire on the ``clk`` net from the pin to the root buffer
     - 13.1 fF
     -
     - rel4-top
   * - Load on the ``clk`` pin, with the SDC's ``BUFx4`` driver
     - about 13.6 fF (11.4 fF of wire), 73.1 ps slew at the root buffer
     -
     - eco-top-7, release 1.0 (its tap balance database is the same file
       as rel2-top's)

The load on the ``clk`` pin and the slew at the root buffer were read
only in release 1.0 and not again in release 1.1. The wire on that net is
13.1 fF in the parasitics of rel4-top against 11.4 fF in eco-top-7, so
the release 1.0 figures understate the load that the chip's driver sees.

The skew inside the strip is the strip's own concern and is charged to
its port budgets. It stands at 76.7 ps against 100 ps, from a top
flip-flop of FIFO 2 (``u_fifo2.stage1_data[1]``, 465.2 ps) to an SRAM
clock pin of lane 3 (542.0 ps).

``ring_clk`` enters on the west edge and is balanced only to the four
lanes' ring pins. It reaches a root buffer at the north centre through
an entry buffer and one repeater, and a branch buffer on each side feeds
a ``BUFx12`` tap beside each lane's ``ring_clk`` pin. The figures below
come from the top's final clock report of rel4-top, with the lanes' own
insertion taken from their timing view.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - Lane taps
     - 421.4 to 426.3 ps
     - 290.3 to 294.8 ps
     - rel4-top
   * - Lane ring registers
     - 607.7 to 642.2 ps
     - 402.2 to 422.8 ps
     - rel4-top
   * - Ring reset synchronizer of the top (2 flip-flops)
     - 792.8 ps
     - 437.2 ps
     - rel4-top

``ring_clk`` is asynchronous to ``clk`` and is not timed against it. In
shift both clocks run at 10 ns.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a
two-stage synchronizer in its own clock at the top, and the SDC bounds the
pin to its first stage by one ``clk`` period (941 ps) without an input
delay, so the chip need not time the resets against a clock. The
flip-flops behind them reset synchronously, so both clocks must run while
a reset is low. Otherwise ``ring_clk`` may stop while no ring word is in
flight and no commit is pending.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Effect of the reset alone
   * - ``rst_n``
     - ``clk``
     - 24 ``clk`` cycles (22.6 ns)
     - clears the lane pipelines, plane stores, statistics, credits, FIFOs
       and merger, returns the active tables to their defaults and puts
       every lane into frame synchronization; the ring keeps its state
   * - ``ring_rst_n``
     - ``ring_clk``
     - 8 ``ring_clk`` cycles (32 ns)
     - clears the ring valid bits and the commit requests at once and the
       shadow tables two ring cycles later; the active tables keep their
       values; the ring takes words again from the third ``ring_clk`` edge
       after the pin rises, and a word that arrives earlier is lost

``rst_n`` reaches the logic through two synchronizer stages and two
registered fan-out stages, so all lanes and the top leave reset in the
same cycle. The first fan-out stage clears the registered ready and
valid outputs one cycle ahead of the logic, so no transfer is taken while
the logic behind a port is in reset.

The specification defines what each reset does alone, so the two may be
released in either order and either may be asserted again later on its
own. After ``rst_n`` the lanes code with the default tables (status bit 3)
until the chip writes the tables over the ring and commits them. A commit
whose request is still high when ``rst_n`` ends is carried out after it.
After the release every lane waits for a start-of-frame beat, and all four
start together on the same frame, so the four sources must be less than
one frame apart when ``rst_n`` ends.

Configuration ring
------------------

A ring word enters on the west pins and passes ``u_lane0``, ``u_lane1``,
``u_lane2`` and ``u_lane3`` in that order to the east pins. Each lane adds
one ``ring_clk`` register stage and the top adds none, so a word leaves
four ring cycles after it entered. A word sent with hop count K is taken
by lane K and leaves the east pins with hop count K - 4 modulo 8. The word
format, the register map and the commit protocol are given in
*Waxwing-CMP interface*, section Configuration ring.

Scan
----

The strip has 17 chains. Chain ``4K+j`` (``j`` from 0 to 3) is chain ``j``
of lane K, wired straight from ``scan_in[4K+j]`` through the top's
repeaters to the lane's pins and back to ``scan_out[4K+j]``. Chain 16 holds
the top's own flip-flops. The synchronizer stages are in no chain. Every
``SDFHx1`` stage inverts, so a chain of odd length shifts out inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops
     - Output
     - Run
   * - 0 to 2 of each lane
     - ``scan_in``/``scan_out`` 0 to 2, 4 to 6, 8 to 10, 12 to 14
     - ``clk``
     - 2,830 each
     - true
     - rel4-lane
   * - 3 of each lane
     - ``scan_in``/``scan_out`` 3, 7, 11, 15
     - ``ring_clk``
     - 782 each
     - true
     - rel4-lane
   * - 16
     - ``scan_in[16]``/``scan_out[16]``
     - ``clk``
     - 2,331
     - inverted
     - rel4-top

Shift runs with ``scan_en`` = 1 and both clocks at 10 ns. The longest
chain takes 2,830 cycles (28.3 us) to load. The shift simulations passed
on the final netlists of rel4-lane and rel4-top. The top's run used stand-in
lanes for the lanes' chains. Capture was not simulated.

Port budgets and boundary assumptions
-------------------------------------

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driving each input, the
clocks included, and a load of 5 fF on each output, in both modes and at
every corner. The chip must drive each input at least that strongly and
put no more than 5 fF on each output, or buffer next to the pin. Budgets
count from the mean clock arrival at the strip's registers, and every
minimum delay is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
     - Modes
   * - ``sK_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - ``clk``
     - 350 ps
     -
     - both
   * - ``sK_axis_tready``
     - ``clk``
     -
     - 350 ps
     - both
   * - ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - ``clk``
     -
     - 420 ps
     - both
   * - ``m_axis_tready``
     - ``clk``
     - 420 ps
     -
     - both
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 1.8 ns
     -
     - both
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 1.8 ns
     - both
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``ring_clk`` for chains 3, 7, 11 and 15, else ``clk``
     - 400 ps, shift 3.0 ns
     - 400 ps, shift 3.0 ns
     - both
   * - ``rst_n``, ``ring_rst_n``
     - none
     - bounded at 941 ps to the synchronizer
     -
     - both

The strip's sign-off (signoff-top-11) meets setup and hold in both modes
with these budgets, on the strip's own parasitics and the lanes' timing
views. Its worst setup slack is +24.0 ps at SS, from a register file of
FIFO 0 into ``u_fifo2.complete_blocks[7]``, and its worst hold slack is
+0.7 ps at FF, into the data input ``wdata_in[62]`` of a register file of
FIFO 2. Flat timing on both levels' netlists and parasitics (rel4-top
with rel4-lane) passes in both modes at both corners. In ``func`` it
reads +2.6 ps of setup at SS, on a path inside lane 0, and +0.7 ps of
hold at FF, at the same register file input. In ``shift`` it reads
+0.7 ps of hold at FF, and hold at SS is +26.0 ps in both modes. The
lanes' own budgets follow from these and are derived in *Waxwing-CMP
budgets*, which also gives the flat slack at each lane pin group.

The lanes' timing views give each lane output one arc, which carries its
late arrival only. Hold read through the views at the lane outputs is
therefore optimistic, by up to about 15 ps at FF. The top's flow derates
the lanes' arcs early to 0.85 for its own hold repair, and the sign-off
reads the views as given, so flat timing is the check of record for hold
at the lane pins. The same optimism applies wherever the chip times the
strip's netlist with the lane views on a path from a lane output, for
example the scan outputs in ``shift``.

The electrical check of signoff-top-11 finds no pin over its limit, the
lane pins included. The highest load on a lane output is 2.82 fF at FF
(``u_lane2/out_data[63]``) against the 5 fF that the lane's views allow,
and the highest slew at a lane input is 24.6 ps at SS (``u_lane0/clk``)
against the 30 ps that the lane's SS view allows.
