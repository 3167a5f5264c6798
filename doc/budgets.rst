Waxwing-CMP budgets
===================

The lane partition ``cmp_lane`` is hardened once and placed four times in
the strip, so its ports carry budgets that hold for the worst of the four
positions. We derive them here from the top level's port budgets
(*Waxwing-CMP specification*, section Port budgets, and the limits of the
top level) and from the strip as built (*Waxwing-CMP floorplan*, section
Strip). The figures are written once more in the lane's constraints
(``constraints/cmp_lane_func.sdc`` and ``constraints/cmp_lane_shift.sdc``)
and in the ``[[timing.port]]`` tables of its sign-off configuration, which
must agree with this page.

Every budget counts from the mean clock arrival at the lane's registers,
so the clock skew between a top-level register and the lane's registers
is charged to the path outside the lane. The flat skew target is 100 ps,
and we charge half of it to each side. Every input and output has a
minimum delay of 0 ps, so hold at the ports is checked against a launch
or capture right at the mean clock arrival.

Delays at the slow corner
-------------------------

The figures below were read from the kit's SS Liberty
(``BUFx4_ASAP7_75t_R`` and ``DFFHQNx1_ASAP7_75t_L``, 20 ps input slew) and
from the kit's wire RC for M6, with the 5% derate added. A wire is taken
as a distributed RC line driven by one ``BUFx4`` into a 5 fF pin. They
are estimates for budgeting, not results of a layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Flop clock to output
     - 50 ps
   * - ``BUFx4`` into 5 fF
     - 50 ps
   * - ``BUFx4`` into 32 fF
     - 93 ps
   * - M6 wire
     - 11.9 ohm/um, 0.176 fF/um
   * - 153 um of M6 from a ``BUFx4`` (outer lane to the top region)
     - 130 ps
   * - 140 um of M6 from a ``BUFx4`` (a ring pin of the strip to the
       nearest lane)
     - 120 ps
   * - Half the flat skew target
     - 50 ps

Distances in the strip
----------------------

Read from the strip's final database (run eco-top-3). Lanes 2 and 3 are
mirrored, so their east-edge pins face the top region as those of lanes 0
and 1 do.

.. list-table::
   :header-rows: 1

   * - Path
     - Length
   * - Strip pin of a pixel stream to the lane's north-edge pin
     - 4.3 um, straight down through the band
   * - East-edge pins of an outer lane to the edge of the top region
       (channel, inner lane, channel)
     - 153.4 um
   * - East-edge pins of an inner lane to the edge of the top region
     - 8.2 um
   * - West ring pins to lane 0's ring pins, and lane 3's to the east
       ring pins
     - about 70 um across and 70 um up, 140 um
   * - Ring pins of one lane to the next
     - 145.2 um (lanes 0 to 1 and 2 to 3), 265.7 um (lanes 1 to 2, over
       the top region)
   * - Scan pins at the south centre to a lane's scan pins
     - about 320 um (lane 0), 235 um (lane 3), 175 um (lane 1), 85 um
       (lane 2)
   * - Ring reset synchronizer (south-west corner) to lane 3's
       ``ring_rst_n``
     - about 555 um across and 70 um up

The top keeps the registers that face a lane close to its pins where it
can. The data bits of each lane word are caught in the channel beside the
lane, and the last reset stage of each lane stands beside it. The credit
return, the frame synchronization pulses and the lane word's valid and
header bits start or end in the top region, so for the outer lanes they
cross the inner lane.

Lane ports
----------

Every lane port is timed with a ``BUFx4_ASAP7_75t_R`` driving each input
and a load of 5 fF on each output, in both modes. Budgets without a mode
hold in ``func`` and ``shift`` alike.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (max)
     - Derivation
   * - ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser`` (in)
     - ``clk``
     - 380 ps
     - top input delay 350 ps, and 30 ps for the top's port buffer and
       the 4.3 um down to the lane's pin
   * - ``s_axis_tready`` (out)
     - ``clk``
     - 380 ps
     - top output delay 350 ps, top port buffer 30 ps
   * - ``credit_return``, ``sync_go``, ``sync_drop`` (in)
     - ``clk``
     - 400 ps
     - top register 50 ps, 153 um to the outer lane 130 ps, skew 50 ps,
       and 170 ps for the top's own logic ahead of the wire (the frame
       synchronization decision)
   * - ``rst_n``, ``rst_early_n`` (in)
     - ``clk``
     - 200 ps
     - the top's last reset stage for each lane has a register of its own
       in the channel beside that lane: 50 ps register, about 20 um of
       wire 30 ps, skew 50 ps, rounded up. The lane then keeps 711 ps to
       fan its reset out to about 9,300 flops
   * - ``out_valid``, ``out_data``, ``out_header``, ``sync_hold``,
       ``sync_frame`` (out)
     - ``clk``
     - 400 ps
     - 153 um from the outer lane to the top region 130 ps, top register
       setup 25 ps, skew 50 ps, and 195 ps for the top's logic ahead of
       its first register
   * - ``ring_in_valid``, ``ring_in_data`` (in)
     - ``ring_clk``
     - 2000 ps
     - top input delay 1.8 ns, port buffer and 140 um from the west pins
       to lane 0's ring pins 120 ps, skew 50 ps, rounded up
   * - ``ring_out_valid``, ``ring_out_data`` (out)
     - ``ring_clk``
     - 2000 ps
     - the same path from lane 3 to the east pins
   * - ``ring_rst_n`` (in)
     - ``ring_clk``
     - 1000 ps
     - the top's ring reset synchronizer drives all four lanes: 50 ps
       register, about 625 um of buffered wire to lane 3 about 300 ps,
       skew 50 ps, and the rest of a quarter period kept as margin
   * - ``scan_en``, ``scan_in``, ``scan_out`` (``shift``)
     - ``clk``, chain 3 on ``ring_clk``
     - 3500 ps
     - top scan budget 3000 ps, about 320 um from the south centre to lane
       0's scan pins with repeaters 250 ps, skew 50 ps, rounded up
   * - ``scan_en``, ``scan_in``, ``scan_out`` (``func``)
     - as in ``shift``
     - 400 ps
     - only the first and last flop of a chain see these ports, and they
       get the east-edge budget; see below

The lane keeps 941 - 30 - 400 = 511 ps for a path between an east-edge
port and its first or last register, and 531 ps for the pixel stream.
The resets first got the east-edge budget of 400 ps. The placed lane then
missed setup by up to 167 ps on about 1,000 reset endpoints, because a
reset tree to 9,300 flops needs eight buffer stages, so the top's reset
stage moved next to each lane and the budget fell to 200 ps.
Lines in the RTL that need more, such as a credit count updated straight
from ``credit_return``, show up as port paths in the lane's placement
report.

Between two lanes the ring word runs from one lane's output register to
the next lane's input register. The two 2 ns budgets split the 4 ns ring
period between the lanes, so the wire (up to 266 um, from lane 1 to lane
2) is paid from the slack that each lane leaves inside its budget.

Two budgets are not covered by the strip as built:

- The early reset registers of lanes 0 and 3 stand about 153 um from
  their lane pins (run eco-top-3), because they also drive the top's own
  outputs. That wire costs about 130 ps against the 30 ps above. It is
  listed in ``signoff/pending`` as ``reset_fanout``.
- In ``func`` the scan ports carry no data, since ``scan_en`` = 0 selects
  D at every scan flop. They keep a budget because every port needs one
  in every mode, and the top and the lane both use 400 ps. Neither
  budget covers the wire of up to 320 um from the strip's scan pins to
  lane 0, so a scan input reaches the lane pin at about 400 ps plus the
  wire, not at 400 ps. This is the path of the flat setup miss on
  ``scan_in[1]`` (table below).

Lane pin slew and load
----------------------

From their next build, the lane's timing views (Liberty for SS, TT and
FF) state the slew and load that the top must respect at the lane's
pins:

- every data input is timed with a fixed input transition, and every
  input pin carries a ``max_transition`` of the same value, so the top's
  repair and sign-off hold its nets into the lanes to it;
- the clock pins get a slew of their own, because the top's tap buffers
  stand beside them;
- every output pin carries a ``max_capacitance`` of 5 fF, the load of the
  lane's own sign-off.

.. list-table::
   :header-rows: 1

   * - Setting (``flow/cmp_lane/views.tcl``)
     - SS
     - TT
     - FF
   * - ``lane_pin_slew``, data inputs
     - 40 ps
     - 32 ps
     - 28 ps
   * - ``lane_clock_pin_slew``, ``clk`` and ``ring_clk``
     - 30 ps
     - 24 ps
     - 21 ps
   * - ``lane_pin_load``, every output
     - 5 fF
     - 5 fF
     - 5 fF

The lane's own sign-off drives its inputs with a ``BUFx4``, which gives
15 to 26 ps at the data pins at SS (run eco-3), so 40 ps is a little
slower than what the lane was closed with. The port paths must still meet
setup at SS and hold at FF at these slews when the views are written.
No view with these settings has been built yet.

The views of the release (run eco-3) were written with an ideal input
slew and carry no pin limits, so neither the top's repair nor its
sign-off saw slow nets into the lanes. Flat timing shows the cost: the
``scan_in[1]`` net into lane 0 reaches a lane buffer that takes 143.1 ps
(run eco-top-3 with eco-3), and a flat slew report on the previous strip
(run eco-top-2) read 137 lane input cells over 320 ps, up to 988 ps. The
contract above holds only from the next build of the views and of the
strip.

Measured at the lane pins
-------------------------

Flat timing in ``func`` on both levels' netlists and the stitched SPEF of
run eco-top-3 with eco-3, with the top's port budgets at the strip's pins
and the lane's own exceptions under each copy. Each figure is the worst
slack of any path through a pin of the group in any of the four lanes.
It is a property of the whole path, not a check of the lane's budget on
its own.

.. list-table::
   :header-rows: 1

   * - Pin group
     - Worst setup slack at SS
     - Worst hold slack at FF
     - Run
   * - ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - +193.1 ps
     - +20.4 ps
     - eco-top-3 with eco-3
   * - ``s_axis_tready``
     - +350.0 ps
     - +78.2 ps
     - eco-top-3 with eco-3
   * - ``out_*``
     - +459.1 ps
     - +15.0 ps
     - eco-top-3 with eco-3
   * - ``credit_return``
     - +62.5 ps
     - +68.8 ps
     - eco-top-3 with eco-3
   * - ``sync_go``, ``sync_drop``
     - +140.7 ps
     - +62.6 ps
     - eco-top-3 with eco-3
   * - ``sync_hold``, ``sync_frame``
     - +304.6 ps
     - +44.2 ps
     - eco-top-3 with eco-3
   * - ``rst_n``, ``rst_early_n``
     - +109.8 ps
     - +36.8 ps
     - eco-top-3 with eco-3
   * - ``ring_in_*``
     - +1546.9 ps
     - +86.8 ps
     - eco-top-3 with eco-3
   * - ``ring_out_*``
     - +952.1 ps
     - +105.5 ps
     - eco-top-3 with eco-3
   * - ``ring_rst_n``
     - +952.1 ps
     - +112.1 ps
     - eco-top-3 with eco-3
   * - ``scan_en``, ``scan_in``
     - -12.3 ps (``scan_in[1]`` into lane 0)
     - +52.6 ps
     - eco-top-3 with eco-3
   * - ``scan_out``
     - +27.2 ps
     - +104.2 ps
     - eco-top-3 with eco-3

The tightest data group is ``credit_return`` (+62.5 ps), from FIFO 0's
last credit stage at the top region's edge across lane 1 into lane 0's
credit count. ``shift`` was not measured by group, and neither were the
setup at FF and the hold at SS. The flat runs of the release pass in
``shift`` at both corners.

Top-level ports
---------------

The top's own budgets are the specification's: 350 ps on the pixel
streams, 420 ps on the output stream, 1.8 ns on the ring, each in both
directions and in both modes. Scan ports get 3000 ps in ``shift`` and
400 ps in ``func``. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output loaded with 5 fF, the clocks included, and every minimum
delay is 0 ps. The reset pins have no input delay. They are asynchronous,
and each is bounded by one ``clk`` period to the first stage of its
synchronizer.
