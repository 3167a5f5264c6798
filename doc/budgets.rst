Waxwing-CMP budgets
===================

The lane partition ``cmp_lane`` is hardened once and placed four times in
the strip, so its ports carry budgets that hold for the worst of the four
positions. We derive them here from the top level's port budgets
(*Waxwing-CMP specification*, section Clocks, modes and resets, and the
limits of the top level) and from the strip floorplan (*Waxwing-CMP
floorplan*). The figures are written once more in the lane's constraints
(``constraints/cmp_lane_func.sdc`` and ``constraints/cmp_lane_shift.sdc``)
and in its sign-off configuration, which must agree with this page.

Every budget counts from the mean clock arrival at the lane's registers,
so the clock skew between a top-level register and the lane's registers
is charged to the path outside the lane. The flat skew target is 100 ps,
and we charge half of it to each side.

Delays at the slow corner
-------------------------

The figures below were read from the kit's SS Liberty in OpenSTA
(``BUFx4_ASAP7_75t_R`` and ``DFFHQNx1_ASAP7_75t_L``, 20 ps input slew) and
from the kit's wire RC for M6, with the 5% derate added. They are
estimates for budgeting, not results of a layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Flop clock to output
     - 50 ps
   * - ``BUFx4`` into 5 fF
     - 50 ps
   * - ``BUFx4`` into 20 fF
     - 72 ps
   * - M6 wire
     - 11.9 ohm/um, 0.176 fF/um
   * - 110 um of M6 from a ``BUFx4`` (lane 0 to the top region)
     - 90 ps
   * - Half the flat skew target
     - 50 ps

The longest wire between a lane and the top region belongs to the outer
lanes: 8 um of channel, 94 um over the inner lane and 8 um of channel, 110
um in all. The inner lanes abut the top region through one channel only.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (max)
     - Derivation
   * - ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser`` (in)
     - ``clk``
     - 380 ps
     - top input delay 350 ps, top port buffer and the drop to the lane's
       north edge 30 ps
   * - ``s_axis_tready`` (out)
     - ``clk``
     - 380 ps
     - top output delay 350 ps, top port buffer 30 ps
   * - ``credit_return``, ``sync_go``, ``sync_drop`` (in)
     - ``clk``
     - 400 ps
     - top register 50 ps, wire to the outer lane 90 ps, skew 50 ps, and
       210 ps for the top's own logic (frame synchronization decision)
   * - ``rst_n``, ``rst_early_n`` (in)
     - ``clk``
     - 200 ps
     - the top's last reset stage for each lane has a register of its own,
       which must be placed in the channel beside that lane: 50 ps
       register, about 20 um of wire 30 ps, skew 50 ps, rounded up. The
       lane then keeps 711 ps to fan its reset out to about 9,300 flops
   * - ``out_valid``, ``out_data``, ``out_header``, ``sync_hold``,
       ``sync_frame`` (out)
     - ``clk``
     - 400 ps
     - wire from the outer lane 90 ps, top register setup 25 ps, skew 50
       ps, and 235 ps for the top's logic ahead of its first register
   * - ``ring_in_valid``, ``ring_in_data`` (in)
     - ``ring_clk``
     - 2000 ps
     - top input delay 1.8 ns, port buffer and about 100 um from the west
       pin to lane 0's north centre 90 ps, skew 50 ps, rounded up
   * - ``ring_out_valid``, ``ring_out_data`` (out)
     - ``ring_clk``
     - 2000 ps
     - the same path from lane 3 to the east pin
   * - ``ring_rst_n`` (in)
     - ``ring_clk``
     - 1000 ps
     - the top's ring reset synchronizer drives all four lanes directly:
       50 ps register, about 150 ps of wire and fan-out, 50 ps skew, and
       the rest of a quarter period kept as margin
   * - ``scan_in``, ``scan_out`` (shift)
     - ``clk``, chain 3 on ``ring_clk``
     - 3500 ps
     - top scan budget 3000 ps, about 210 um from the south centre to lane
       0's south edge with repeaters 200 ps, skew 50 ps, rounded up
   * - ``scan_in``, ``scan_out`` (func)
     - as in shift
     - 400 ps
     - only the first and last flop of a chain see these ports; they get
       the east-edge budget

The lane keeps 941 - 30 - 400 = 511 ps for a path between an east-edge
port and its first or last register, and 531 ps for the pixel stream.
The resets first got the east-edge budget of 400 ps. The placed lane then
missed setup by up to 167 ps on about 1,000 reset endpoints, because a
reset tree to 9,300 flops needs eight buffer stages, so the top's reset
stage moved next to each lane and the budget fell to 200 ps.
Lines in the RTL that need more, such as a credit count updated straight
from ``credit_return``, show up as port paths in the lane's placement
report.

Every input and output has a minimum delay of 0 ps, so hold at the ports
is checked against a launch or capture right at the mean clock arrival.

Top-level ports
---------------

The top's own budgets are the specification's: 350 ps on the pixel
streams, 420 ps on the output stream, 1.8 ns on the ring, each in both
directions. Scan ports get 3000 ps in shift and 400 ps in function. The
reset pins have no input delay. They are asynchronous, and each is
bounded by one ``clk`` period to the first stage of its synchronizer.
