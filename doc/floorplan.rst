Waxwing-CMP floorplan
=====================

The block is a strip between the link receiver to the north and the DMA
engine to the south. From west to east it holds ``u_lane0``, ``u_lane1``,
the top region with the lane FIFOs and the merger, ``u_lane2`` and
``u_lane3``. Each lane is one hardened ``cmp_lane``. Lanes 0 and 1 are
placed as drawn and lanes 2 and 3 mirrored about the y axis, so every
lane's east edge, where its lane word leaves, faces the top region.

Lane partition
--------------

.. image:: ../runs/lane_final.png
   :width: 480

The routed lane of run eco-1, 136.9 x 138.2 um: the four plane-store SRAMs
as two facing pairs in the middle, M4 wires in blue and M5 in green.

Size
~~~~

The lane's size follows from its synthesis (run record *Synthesis*)
and the partition utilization of 52%, counted as cells, taps and macros
over the core, as the placement check counts it.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells from synthesis, ABC's buffers removed
     - 6,503
   * - Scan swap, 9,270 flops from ``DFFHQNx1`` (0.2916) to ``SDFHx1`` (0.3645)
     - 676
   * - Growth from placement repair, the clock tree and hold buffers (10%)
     - 718
   * - Tap and end cells (about 2,150 of 0.029)
     - 63
   * - SRAMs, four of 16.72 x 21.6 um
     - 1,445
   * - Total
     - 9,405
   * - Core at 52%
     - 18,087

The plan's estimate was 9,800 um2 (94 x 104 um) from 26,000 cells. The RTL
synthesized to twice that, so the lane is about twice the plan's size. We
keep the lane close to square, because four lanes and the top region then
still make a strip of about 5:1 (see below). The core is on a 0.432 um grid
in x (sites and M5 tracks) and a 2.16 um grid in y (rows and M4 tracks),
with margins of 0.864 um at the sides and 1.08 um at the top and bottom for
the supply ring.

The first outline had a core of 135.216 x 136.08 um (18,400 um2). After the
clock tree, hold repair and the ECO the routed lane counted 52.03% (run
eco-3), so the core is one grid step wider: 135.648 x 136.08 um (18,459
um2), and the die 137.376 x 138.24 um (18,991 um2, within the 19,000 um2
of the outline goal). The step gives 59 um2, about 0.17 points of
utilization.

Utilization is counted as the partition check counts it: the area of
every instance but the fillers (logic, buffers, tap and end cells and the
four SRAMs), over the core area.

The placed lane has a utilization of 49.7% (run record *Lane placement*),
so the floorplan check accepts 46% to 52% at placement: the remaining
growth from the clock tree and hold repair must not take the lane past
52%.

SRAMs
~~~~~

The four ``fakeram7_128x64`` of the plane store stand in the middle of the
lane as two facing pairs. A RAM has all its signal pins on its west edge
(M4), so the west RAM of each pair is mirrored and both face a channel
between them. The transpose writes and the coder reads through that
channel, and the pixel data reaches it from the requantizer above. The
RAMs are taken in name order: the first two form the north pair, the
other two the south pair.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RAM size
     - 16.72 x 21.6 um
   * - Cluster origin (south-west corner)
     - (39.312, 45.36) um
   * - Channel between the RAMs of a pair
     - 12.96 um
   * - Gap between the pairs
     - 2.16 um
   * - Halo (no rows) around each RAM
     - 1.08 um
   * - Orientation
     - west RAMs ``MY``, east RAMs ``R0``

The RAMs are placed on a 2.16 um grid in y, which keeps their M4 pins on
M4 tracks and their edges on row boundaries. Rows are cut one halo around
each RAM, and the tap cells at every row end keep cells next to a RAM
within the kit's 30 um tap distance.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``s_axis_*``
     - north
     - M5
     - over the lane's width, split around the ring pins, bit order west
       to east
   * - ``ring_in_*``, ``ring_out_*``, ``ring_clk``
     - north
     - M5
     - centre, within 16 um; input and output bits interleaved so a
       mirrored copy keeps the order
   * - ``out_*``, ``credit_return``, ``sync_*``
     - east
     - M4
     - mid-height, within 34.56 um
   * - ``clk``, ``rst_n``, ``rst_early_n``, ``ring_rst_n``
     - east
     - M4
     - middle of the east group
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - centre

``ring_clk`` stands beside the ring pins because the ring stage and the
shadow tables are its only loads. The tree of ``clk`` starts from the east
edge at mid-height, next to the lane word and the credit return.

The tree builder pads each clock gate's branch with delay buffers
(``delaybuf_*``) to its estimate of the latency below the gate. For the
active tables that estimate was short: twelve of the sixteen gates sat
behind one more delay buffer than the other four, and their registers
were clocked about 20 ps after the requantizer registers that they feed,
on the lane's worst setup paths. The clock stage therefore takes out a
delay buffer that some active-table gates pass and others do not, when no
other sink lies below it (run record *Scan order on the clock tree*).

Power grid
~~~~~~~~~~

The rails are on M1 and M2. M5 straps (0.12 um wide, 5.76 um pitch) cross
the whole core, the RAMs included, and are the lane's supply pins, so the
top can land on them from M6 at any point. The straps reach the RAMs' M4
supply pins through V4. An M4 and M5 ring around the core closes the grid.

Full-width M4 straps were tried first. pdngen could then not drop via
stacks from the M2 rails to M5 in a band of about 1.4 um around each M4
strap, and stopped with PDN-0179 (unconnected rail channels), so M4 is used
in the ring only.

Routing layers
~~~~~~~~~~~~~~

The lane routes on M1 to M5, and no track is defined above M5 in its
database. M6 and M7 are left to the top, which runs the outer lanes' buses
over the inner lanes.

Scan
~~~~

After the floorplan every flip-flop is swapped to the ``SDFH`` cell of the
same drive and flavor, with ``SE`` on ``scan_en``. The stages of the two
synchronizers (commit request and acknowledge) are found by structure, a
flip-flop whose D comes from a flip-flop of another clock and the flip-flop
after it, and are left out. ``SDFHx1`` has only ``QN``, so every stage
inverts.

The chains are stitched twice. After global placement they are stitched
by location, so that placement and its repair see every scan net: chains 0
to 2 take the ``clk`` flip-flops in three vertical bands of equal count
from west to east, chain 3 takes every ``ring_clk`` flip-flop, and a chain
climbs the west half of its band and comes back down the east half.

The clock stage orders them again once the tree is built and its leaf
buffers are moved, and before its first hold repair. A scan step whose
capturing flip-flop is clocked later than its launching one needs hold
buffers at FF, in both modes, so the order follows the tree:

- Each clock's flip-flops are cut into its chains along a west-to-east
  walk of its tree, with the same chain lengths as before (2,830 on
  chains 0 to 2, 782 on chain 3).
- A chain starts at its flip-flop nearest to ``scan_in`` and ends at its
  flip-flop nearest to ``scan_out``.
- In between, the chain finishes each subtree before it starts the next,
  so consecutive flip-flops share a leaf or a parent buffer wherever the
  tree allows. Inside a node, the next item is the one of least cost: the
  step's length, plus 2 um for each picosecond by which its estimated hold
  slack at FF falls below 20 ps (the repair margin of 10 ps and 10 ps for
  the drift to extraction), plus 4 um for each micrometre over a 20 um
  step limit, which keeps the load that a step adds to a functional
  output to about 4 fF.
- The estimate takes the early FF arrivals of the built tree, the 5%
  derates and the credit of the common clock path, with an offset fitted
  to the steps within one leaf.
- A subtree whose flip-flops do not hang together within the step limit
  is not walked as a unit. The active tables' gated subtrees spread 46
  registers each over 93 um of the lane's width.
- Finally, a run of up to four flip-flops behind a step over the limit or
  under the repair margin is moved, either way round, between two nearby
  flip-flops wherever that lowers the cost.

The stage's log gives, for each chain and mode, its flip-flops, leaf and
parent changes, longest step, the distance of its ends from the scan pins
and the worst FF hold slack of its scan inputs. In ``shift`` OpenSTA
passes no clock through a gate whose test enable is held at 1, so the
gated flip-flops' scan inputs are counted as untimed there. Sign-off times
them.

Strip
-----

The strip is built on the abstract of the routed lane (``make
views-lane-final``). ``make floorplan-top`` places the lanes, the register
files, the tap cells and the pins, and the later stages add the power
grid, placement, the clock trunk and routing (run record *Top to GDS*).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Lane (abstract)
     - 137.376 x 138.24 um
   * - Channel between neighbours
     - 8.208 um
   * - Top region
     - 112.32 um wide, the lanes' height
   * - Bands above and below the lanes
     - 3.24 um each, for the top's port buffers and repeaters
   * - Core
     - 694.656 x 144.72 um, margins 0.864 um at the sides and 1.08 um at
       the top and bottom
   * - Die
     - 696.384 x 146.88 um (102,285 um2), 4.7 to 1

The lanes stand 4.32 um above the die's edge, a multiple of 2.16 um, so
their M4 pins lie on the top's M4 tracks. With 4.32 um bands they stood
at 5.4 um, half an M4 track off, and the router found no access point on
some of the lanes' east-edge pins.

The top region's width is set by its sixteen ``fakeregfile_128x64`` (8.36
x 33.6 um), not by its logic. Each FIFO is two facing pairs of register
files, one pair above the other, 21.04 um wide with a 4.32 um channel
between the files of a pair. Four of them side by side with 4.32 um gaps
fill 105.8 um. The merger and the output register keep the space under
the FIFOs at the south centre. The region's own logic (about 1,040 um2
after synthesis without buffers, 1,330 um2 with scan and 10% growth) and
the register files (4,494 um2) fill only about 38% of it.

- FIFOs 0 and 1 are placed from the region's west edge, FIFOs 2 and 3 from
  its east edge, so the buses of lanes 1 and 2 land next to their FIFOs
  and those of lanes 0 and 3 cross the inner lane on M6.
- Each ``sK_axis_`` pin of the top is placed on M7 straight above the
  matching pin of lane K, read from the placed lane instance, so the pixel
  stream drops straight into the lane.
- ``m_axis_*``, ``clk``, ``rst_n``, ``scan_en`` and the 34 scan pins share
  100 um at the centre of the south edge on M7. ``ring_clk``,
  ``ring_rst_n`` and ``ring_in_*`` are on the west edge and
  ``ring_out_*`` on the east edge, on M6.
- The top's reset fan-out registers for each lane must stand in the
  channel beside that lane, because the lane's reset budget assumes it
  (*Waxwing-CMP budgets*, section Lane ports).

Strip power grid
----------------

The rails are on M1 and M2. Straps of the strip (``flow/waxwing_cmp/pdn.tcl``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M5
     - 0.12 um, pairs every 1.44 um
     - top region, channels and bands; the register files' M4 pins
   * - M6
     - 0.288 um, pairs every 4.32 um
     - off the lanes
   * - M7
     - 0.544 um, pairs every 5.4 um
     - off the lanes
   * - M8
     - 0.608 um, 1.0 um apart; a band of three pairs at the lanes'
       middle, pairs every 10.8 um above and below
     - the whole strip
   * - M9
     - 1.6 um, 2.0 um apart, pairs every 10.8 um
     - the whole strip; the block's supply pins

Over a lane, M8 drops to the lane's M5 supply pins through via stacks
whose M6 and M7 pads are as tall as the M8 strap. The deck allows M6 at
most 640 nm tall and at no even multiple of 32 nm, and long M8 straps need
1.0 um spacing, hence 0.608 um straps. The drop analysis draws a lane's
current at the middle of its supply pins, where the band crosses them; the
denser M5 and M6 straps serve the register files (record *Top power grid
trials*).

The top region carries the sixteen register files, each drawing 8.9 mW in
the sign-off's drop analysis, on 14,000 um2, about three times the power
density of a lane. With M5 pairs every 2.88 um and M7 pairs every 10.8 um
sign-off read 2.48% on VDD there (signoff-top-4), against the top's share of
2%. Of the 17.4 mV at the worst cell, 11.7 mV fell between the mesh and
the M5 via stack at the west end of its row, and 5.7 mV along 1.5 um of
rail from that stack to the FIFO clock buffer. A register file pair's
channel is 4.6 um wide and its rows only 2.43 um long, so at 2.88 um they
get one M5 stack at one end. M5 and M7 have half the pitch since, which
gives each channel row a stack at both ends and halves the M7 and M6
current paths to the mesh.

Top clock
---------

The ``clk`` root buffer stands at the centre of the top region, level with
the lanes' clock pins. Its trunk feeds:

- one repeater at each edge of the top region, beside the inner lane's
  clock pin, which drives the taps of both lanes on its side (the outer
  lane's tap stands in the channel, and its wire crosses the inner lane
  on M6 and M7);
- the root of the top region's register tree, built by the tree builder;
- the root of the register files' branch, with one buffer at the centre
  of each FIFO's eight clock pins.

The flip-flops in the two channels beside the outer lanes (the first
write stage of FIFOs 0 and 3, by the lanes' output pins) hang on a tree
of their own in each channel, fed from the side repeater's net. Clock
nets are routed on M4 to M7, and the trunk and side nets keep double
spacing.

Every branch is padded with ``BUFx2`` buffers, one at a time, at SS:

- the inner taps to the later outer tap;
- each register tree to the taps' mean plus the mean of the lane's
  earliest and latest insertion (its timing view), so the top's
  flip-flops sit at the centre of the lanes' register arrivals;
- the register files 45 ps earlier than that, because their inputs need
  50 ps of hold. Their branch is mostly pads, which speed up more than the
  register tree at FF, so a smaller advance leaves them late there, and a
  larger one breaks the flat skew limit (see below).

The clock stage pads on placement estimates. After detailed routing, the
tap balance stage reads the extracted parasitics, pads every tap that is
earlier than the latest, and each tree to its target, then routes and
extracts again and reports the taps. On the routed strip a tap is padded
on its output with a copy of the tap buffer. A pad on the input would
move the end of the side net that feeds both taps of its side, and the
router then lays that whole net again: in run balance-top-4 that added
8.5 and 11.3 fF to the two side nets and made lanes 0 and 3 52 and 90 ps
late. A smaller pad on the output drives the lane's clock pin with a
slower edge, which the lane's insertion adds to: a ``BUFx2`` that
measured 25 ps on a tap's input added 45 ps behind the ``BUFx12`` tap
(balance-top-5). One round of copies brought the taps
within 10.8 ps in balance-top-6 (22 and 24 ps a pad). The stage can
repeat the round (``balance_rounds``). The flow runs one, since a second
round has not been tried with the pads on the outputs. The ECO stage then repairs setup and hold on the
routed database.

Skew budget
~~~~~~~~~~~

The specification's 100 ps of skew counts every sink of ``clk`` over both
levels, the SRAM clock pins included. At SS on runs eco-top-3 and eco-3 the
clock report read:

.. list-table::
   :header-rows: 1

   * - Part
     - Measured (ps)
     - Budget (ps)
   * - Tap spread, latest minus earliest lane tap
     - 20.1
     - 10, half a pad
   * - Lane spread, the lane's earliest flop to its latest SRAM clock pin
     - 49.1
     - 50
   * - Register file advance, below the lanes' earliest sink
     - 46.7 (380.6 against 427.3)
     - 30
   * - Margin
     -
     - 10
   * - Flat skew
     - 115.8
     - 100

The top's flip-flops (422.1 to 474.9 ps) lie inside the lanes' range and
add nothing. The lane spread is the lane's own tree, from its clock pin to
its latest sink, and its SRAM clock pins are the latest sinks, so the
register files must stand no more than the margin and the tap spread
below the lanes' earliest flop. An advance of 45 ps against the top's
register mean puts them about 30 ps below the lanes' earliest flop.

Checks
------

``make check-floorplan`` holds the placed lane to these targets: the
partition utilization, no cell inside a RAM halo, RAM orientation toward
the channel and no overlap, the edge and layer of every pin, no track and
no supply pin above M5, and the four chains traced from ``scan_in`` to
``scan_out`` on one clock each, with every scan flip-flop on a chain and no
synchronizer stage on one. ``make test-check-floorplan`` plants one fault
of each kind (``tests/cases/floorplan_faults.tcl``) and fails unless the
check reports every one.
