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

Read from the strip's final database (run rel2-top). Lanes 2 and 3 are
mirrored, so their east-edge pins face the top region as those of lanes 0
and 1 do.

.. list-table::
   :header-rows: 1

   * - Path
     - Length
   * - Strip pin of a pixel stream to the lane's north-edge pin
     - 4.24 um, straight down through the band
   * - East-edge pins of an outer lane to the edge of the top region
       (channel, inner lane, channel)
     - 153.8 um
   * - East-edge pins of an inner lane to the edge of the top region
     - 8.3 um
   * - West ring pins to lane 0's ring pins, and lane 3's to the east
       ring pins
     - about 62 um across and 59 to 78 um up, 136 to 141 um
   * - Ring pins of one lane to the next
     - 145.3 to 145.8 um (lanes 0 to 1 and 2 to 3), 251 to 281 um (lanes
       1 to 2, over the top region)
   * - Scan pins at the south centre to a lane's scan pins
     - about 320 um (lane 0), 235 um (lane 3), 180 um (lane 1), 90 um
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
       the 4.24 um down to the lane's pin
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
period between the lanes, so the wire (up to 281 um, from lane 1 to lane
2) is paid from the slack that each lane leaves inside its budget.

One budget is not covered by the strip as built. In ``func`` the scan
ports carry no data, since ``scan_en`` = 0 selects D at every scan flop.
They keep a budget because every port needs one in every mode, and the
top and the lane both use 400 ps. Neither budget covers the wire of up to
320 um from the strip's scan pins to lane 0, so a scan input reaches the
lane pin at about 400 ps plus the wire, not at 400 ps. Flat timing meets
setup on these paths (table below).

The reset budget of 200 ps is covered. The top's reset registers of every
lane stand 1.3 to 4.5 um from the lane's reset pins, and the resets reach
the pins 84.0 to 144.0 ps after the lane's mean clock arrival at SS (run
rel2-top, the ECO's reset report). In run eco-top-3 those of lanes 0 and
3 stood about 153 um away.

Lane pin slew and load
----------------------

The lane's timing views (Liberty for SS, TT and FF, written from eco-4)
state the slew and load that the top must respect at the lane's pins:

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
slower than what the lane was closed with. The views session times the
port paths at these slews. On eco-4 the worst setup slack at SS is
+5.2 ps (from ``rst_n`` to a clock-gate enable of the active tables) and
the worst hold slack at FF +17.0 ps (from ``s_axis_tdata[32]``).

Beside each view the session also writes the slew at every cell behind an
input pin, with the pin at its ``max_transition`` (199 cells). That figure
includes the lane's own wire from the pin to the cell. Flat timing reads
the slew at the same cells and compares it with the lane's figure, not
with the limit at the pin, so the lane's wire is not charged to the top.

The top meets these limits with a ``BUFx12`` tap beside each lane's
``clk`` and ``ring_clk`` pin and a ``BUFx4`` beside every lane pin whose
top net reaches more than 15 um (310 pins). Flat timing of rel2-top with
rel2-lane reads 740 lane input pins and 708 lane output pins, and none is
over its limit.

.. list-table::
   :header-rows: 1

   * - Corner
     - Highest input slew at the cell inside (lane's figure)
     - Highest output load (limit 5 fF)
     - Run
   * - SS
     - ``u_lane2/scan_en``, 35.1 ps (43.3 ps)
     - ``u_lane2/out_data[63]``, 2.69 fF
     - rel2-top with rel2-lane
   * - FF
     - ``u_lane2/scan_en``, 22.4 ps (31.8 ps)
     - ``u_lane2/out_data[63]``, 2.80 fF
     - rel2-top with rel2-lane

The electrical check of the strip's sign-off (signoff-top-9), which reads
the views' limits at the lane pins, finds no lane pin over them. Its
highest lane pin load is 3.02 fF on ``u_lane2/out_data[63]`` at FF.

Measured at the lane pins
-------------------------

Flat timing in ``func`` on both levels' netlists and the stitched SPEF of
the release 1.1 run (rel4-top with rel4-lane), with the top's port
budgets at the strip's pins and the lane's own exceptions under each
copy, as ``make lane-pin-slack`` measured it as a step of that run's
``make signoff``. Each figure is the worst slack of any path through a
pin of the group in any of the four lanes. It is a property of the whole
path, not a check of the lane's budget on its own.

.. list-table::
   :header-rows: 1

   * - Pin group
     - Worst setup slack at SS
     - Worst hold slack at FF
     - Run
   * - ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - +152.7 ps
     - +9.5 ps
     - rel4-top with rel4-lane
   * - ``s_axis_tready``
     - +295.7 ps
     - +95.2 ps
     - rel4-top with rel4-lane
   * - ``out_*``
     - +477.2 ps
     - +20.1 ps
     - rel4-top with rel4-lane
   * - ``credit_return``
     - +72.3 ps
     - +82.4 ps
     - rel4-top with rel4-lane
   * - ``sync_go``, ``sync_drop``
     - +74.1 ps
     - +66.5 ps
     - rel4-top with rel4-lane
   * - ``sync_hold``, ``sync_frame``
     - +361.9 ps
     - +31.1 ps
     - rel4-top with rel4-lane
   * - ``rst_n``, ``rst_early_n``
     - +152.6 ps
     - +24.7 ps
     - rel4-top with rel4-lane
   * - ``ring_in_*``
     - +1569.9 ps
     - +119.7 ps
     - rel4-top with rel4-lane
   * - ``ring_out_*``
     - +678.2 ps
     - +131.6 ps
     - rel4-top with rel4-lane
   * - ``ring_rst_n``
     - +678.2 ps
     - +136.9 ps
     - rel4-top with rel4-lane
   * - ``scan_en``, ``scan_in``
     - +28.0 ps (``scan_in[2]`` of lane 0)
     - +54.9 ps
     - rel4-top with rel4-lane
   * - ``scan_out``
     - +76.8 ps
     - +125.3 ps
     - rel4-top with rel4-lane

Every group has positive slack. The tightest group at SS is the scan
inputs (+28.0 ps, ``u_lane0/scan_in[2]``), which carry no data in
``func``; the ``func`` budget does not cover their wire. In release 1.0
they read +25.3 ps, and in the trial eco-top-9 -32.9 ps, before the top's
global routes assigned layers by resistance (record *Release runs*). The
tightest data group at SS is ``credit_return`` (+72.3 ps). At FF the
tightest group is the pixel stream (+9.5 ps, ``u_lane3/s_axis_tdata[11]``).
In ``shift`` on the same files, ``scan_en`` and ``scan_in`` read +6,488.1
ps at SS and +56.5 ps at FF (``u_lane2/scan_in[2]``), and ``scan_out``
+6,534.6 ps and +123.7 ps. The other groups were not measured in
``shift``, and no group was measured for setup at FF or hold at SS. The
flat runs of the same build pass in ``shift`` at both corners, with +0.7
ps of hold at FF. Release 1.0's table (rel2-top with rel2-lane) stands in
this file's earlier commits.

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
