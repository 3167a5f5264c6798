Waxwing-CMP integration notes
=============================

Waxwing-CMP is a strip of 694.656 x 146.88 um that the chip places between
the link receiver to the north and the DMA engine to the south. Four lanes
stand in a row, with the top region (lane FIFOs and merger) between the
two middle lanes. Pixel streams enter the north edge above their own
lanes, the output stream and the clock leave and enter at the centre of
the south edge, and the configuration ring runs from the west edge to the
east edge.

The release is **not signed off**. Every figure below names the run that
gave it (*Runs*): the lane's final database is eco-3, judged by
signoff-2, and the strip's is eco-top-3, judged by signoff-top-4. Flat
figures come from both levels' netlists and the stitched SPEF of eco-top-3
with eco-3. Pin positions were read from the strip's final database
(eco-top-3). The misses that the release leaves open are listed at the
end.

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
     - 694.656 x 146.88 (102,031 um2)
   * - Core
     - x 0.864 to 693.792, y 1.08 to 145.8
   * - ``u_lane0``, R0
     - x 0.864 to 137.808
   * - ``u_lane1``, R0
     - x 146.016 to 282.96
   * - Top region
     - x 291.168 to 403.488, with the 16 register files at x 295.488 to
       399.752 and y 69.12 to 139.44
   * - ``u_lane2``, MY
     - x 411.696 to 548.64
   * - ``u_lane3``, MY
     - x 556.848 to 693.792
   * - Lanes in y
     - 4.32 to 142.56, with bands of 3.24 um above and below for the top's
       port buffers and repeaters

Every lane's output edge faces the top region, so lanes 2 and 3 are
mirrored copies of the one hardened lane. Signal pins sit on the kit's M6
and M7 tracks counted from the strip's origin (``0.016 + 0.064n`` um), so
the origin must fall on a multiple of 0.064 um of the chip's own grid.

Pins
----

Coordinates are pin centres along the edge, read from eco-top-3.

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
     - x 2.256 to 136.4
     - 0.768 to 0.896
     - 0.032 x 0.256
   * - ``s1_axis_*`` (140)
     - north
     - M7
     - x 147.408 to 281.552
     - 0.768 to 0.896
     - 0.032 x 0.256
   * - ``s2_axis_*`` (140)
     - north
     - M7
     - x 413.136 to 547.216
     - 0.768 to 0.896
     - 0.032 x 0.256
   * - ``s3_axis_*`` (140)
     - north
     - M7
     - x 558.288 to 692.368
     - 0.768 to 0.896
     - 0.032 x 0.256
   * - ``m_axis_*`` (261)
     - south
     - M7
     - x 297.488 to 384.72
     - 0.32 to 0.384
     - 0.032 x 0.128
   * - ``clk``, ``rst_n``, ``scan_en``
     - south
     - M7
     - x 385.104, 385.424, 385.744
     - 0.32
     - 0.032 x 0.128
   * - ``scan_in``, ``scan_out`` (17 each, interleaved)
     - south
     - M7
     - x 386.064 to 397.136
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
     - M2 70.4, M3 125.3, M4 83.5, M5 30.6
     - rails on M1 and M2, M5 straps (the lane's pins)
     - signoff-2
   * - Strip
     - M2 to M7
     - M4 to M7, trunk at double spacing
     - M2 35.7, M3 62.2, M4 30.7, M5 29.5, M6 81.9, M7 12.4
     - rails, M5 to M7 straps off the lanes, M8 and M9 mesh
     - signoff-top-4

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
   * - Lane (41.5 mW)
     - 0.27% (1.92 mV)
     - 0.69% (4.86 mV)
     - 1%
     - signoff-2
   * - Strip (318.2 mW)
     - 2.48% (17.4 mV), at ``clk_fifo2_buffer``
     - 2.33% (16.3 mV), at ``clk_fifo3_buffer``
     - 2%
     - signoff-top-4

The strip's worst points are clock buffers of the register files in the
top region, not at a lane. Adding the two levels' worst figures gives
2.76% on VDD and 3.03% on VSS. This is a bound, not a measurement, because
the drop at the lanes' pins was not reported on its own. The SRAMs have
only the power that their Liberty and the sign-off's per-macro figures
give, so both drops are estimates.

Clock
-----

``clk`` enters at the south centre (x 385.104) and drives a root buffer
in the top region, one repeater at each edge of the top region for the
lane taps, the top's register tree and the register files' branch. Every
port budget counts from the mean clock arrival at the strip's registers,
not from the pin, so the chip's tree must treat the strip's ``clk`` pin
as a sink with the insertion below and balance its own registers that
exchange data with the strip against it.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - Mean arrival at the port registers, which the port budgets count from
     - 421.7 ps (27.6 ps at most from it)
     - 247.9 ps (TT 310.8 ps)
     - signoff-top-4
   * - Lane taps ``u_lane0`` to ``u_lane3``
     - 204.3, 223.3, 224.4, 216.8 ps
     - 130.6, 134.5, 134.7, 140.8 ps
     - eco-top-3 with eco-3
   * - Register files
     - 380.6 to 402.9 ps
     - 229.7 to 252.3 ps
     - eco-top-3 with eco-3
   * - Lane flip-flops and SRAMs
     - 427.3 to 496.4 ps
     - 258.7 to 305.5 ps
     - eco-top-3 with eco-3
   * - Flat insertion, earliest to latest
     - 380.6 to 496.4 ps (limit 595 ps)
     - 229.7 to 305.5 ps
     - eco-top-3 with eco-3
   * - Flat skew
     - 115.8 ps (limit 100 ps)
     - 75.8 ps
     - eco-top-3 with eco-3
   * - Load on the ``clk`` pin, with the SDC's ``BUFx4`` driver
     - about 12 fF, 59.4 ps slew
     -
     - eco-top-3 with eco-3

The skew inside the strip is the strip's own concern and is charged to
its port budgets. It stands at 115.8 ps against 100 ps (see Open misses).

``ring_clk`` enters on the west edge and is balanced only to the four
lanes' ring pins. Its insertion is 644.8 to 788.5 ps at SS and 436.5 to
476.3 ps at FF, with the lanes' own insertion taken from their timing view
(run eco-top-3, the strip's final clock report). It is asynchronous to
``clk`` and is not timed against it. In shift both clocks run at 10 ns.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a
two-stage synchronizer in its own clock at the top, and the SDC bounds the
pin to its first stage by one ``clk`` period (941 ps) without an input
delay, so the chip need not time the resets against a clock. The
flip-flops behind them reset synchronously, so both clocks must run while
a reset is low.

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
       values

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
     - eco-3
   * - 3 of each lane
     - ``scan_in``/``scan_out`` 3, 7, 11, 15
     - ``ring_clk``
     - 782 each
     - true
     - eco-3
   * - 16
     - ``scan_in[16]``/``scan_out[16]``
     - ``clk``
     - 2,331
     - inverted
     - eco-top-3

Shift runs with ``scan_en`` = 1 and both clocks at 10 ns. The longest
chain takes 2,830 cycles (28.3 us) to load. The shift simulations passed
on the final netlists of eco-3 and eco-top-3; the top's run used stand-in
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

The strip's sign-off (signoff-top-4) closes both modes with these budgets
on its own parasitics and the lanes' timing views, with +3.6 ps of worst
setup at SS and +7.6 ps of worst hold at FF. Flat timing misses one scan
input path into lane 0 (see below). The lanes' own budgets follow from
these and are derived in *Waxwing-CMP budgets*, which also gives the
flat slack at each lane pin group.

Open misses
-----------

Each miss stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Run
   * - Lane setup at SS
     - -2.6 ps on 7 of 18,923 endpoints (TNS -8.8 ps), active tables into
       the requantizer
     - 0 ps
     - signoff-2
   * - Lane data slew at SS
     - 327.6 ps at one clock-gate enable pin, in both modes
     - 320 ps
     - signoff-2
   * - Lane clock slew at TT
     - 93.8 ps on 22 of 9,282 clock pins; the flow loaded only SS and FF
     - 60 ps
     - signoff-2
   * - Lane utilization
     - 52.03%
     - 52%
     - eco-3
   * - Strip static drop
     - 2.48% on VDD, 2.33% on VSS, at the register files' clock buffers
     - 2%
     - signoff-top-4
   * - Strip sign-off, levels
     - open because the lane's sign-off is open
     - lane signed off
     - signoff-top-4
   * - Flat setup at SS, ``func``
     - -12.3 ps (TNS -23.6 ps), ``scan_in[1]`` into lane 0 over about
       200 um of top wire; the lane's view has an ideal input slew and no
       slew limit on its pins, so the top did not repair the net
     - 0 ps
     - eco-top-3 with eco-3
   * - Flat skew at SS
     - 115.8 ps, from the register files (380.6 ps) to lane 2's SRAMs
       (496.4 ps)
     - 100 ps
     - eco-top-3 with eco-3
   * - Early reset registers of lanes 0 and 3
     - 152.8 and 154.7 um from their lane pins, against the channel beside
       the lane that the lane's reset budget assumes
     - in the channel
     - eco-top-3

Flat hold at FF (+5.3 ps) and flat timing in ``shift`` at both corners
pass (eco-top-3 with eco-3). No check reads the slew at the lanes' input
pins in the flat design.
