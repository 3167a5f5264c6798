Top to GDS
==========

This is the first run of ``waxwing_cmp`` from synthesis to GDS, on the
RTL of commit 1508d8a and the views of the routed lane (run eco-1). The
stages are ``make gds-top``: synthesis, floorplan, power grid, placement,
clock trunk and tree, global route, detailed route, fill, extraction and
GDS. Every stage ran with 4 threads and detailed route with 8. Setup is
read at SS and hold at FF, from the lane's Liberty views, which are one
corner a session.

Floorplan
---------

A first trial of the top's detailed route (run route-top-0, on the views
that the lane's global route gave) stopped in pin access::

    [ERROR DRT-0073] No access point for u_lane0/sync_frame[0]

The lanes stood 5.4 um above the die's edge, which is 112.5 M4 pitches, so
every east-edge M4 pin of a lane was half a track off the top's M4 grid.
The bands above and below the lanes went from 4.32 to 3.24 um, which puts
the lanes at 4.32 um and the strip at 694.656 x 146.88 um. The second
trial (route-top-1) passed pin access, and its router went from 3,998
violations to 45 in five passes and then stayed at 45. It was stopped
there, and the final detailed route was limited to eight passes.

Reset fan-out
-------------

Each lane now has its own pair of reset registers (RTL of commit
1508d8a). After placement, the late reset registers stand 2.0 to 5.3 um
from their lane's pin. The early registers of lanes 1 and 2 stand 7.3 and
11.5 um from their pins, and those of lanes 0 and 3 about 150 um
(``4_place.reset.txt``), because they also drive the top's own stream
outputs at the south centre.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold WNS at SS (ps)
     - Overflow
     - DRC
   * - placement (ideal clocks)
     - 4.5
     - 0
     -
     -
     -
     -
   * - clock tree and repair (2,252 hold buffers)
     - -1.3
     - -1.4
     - 5.0
     - 18.7
     -
     -
   * - global route, before repair
     - -66.8
     - -15,247.7
     - -161.0
     - -122.0
     - 0
     -
   * - global route, after repair (638 more hold buffers)
     - -0.9
     - -1.6
     - 0.0
     - 30.0
     - 0
     -
   * - detailed route, extracted (route-top-3, eight passes)
     - -35.0
     - -36.4
     - -35.7
     - -8.2
     - 0
     - 21

The final detailed route ran eight passes with 6 threads, from 4,163
violations to 21::

    [INFO DRT-0199]   Number of violations = 4163.
    [INFO DRT-0199]   Number of violations = 432.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 21.

All 21 are ``Rect Only`` markers on M5, on the clock trunk and the ring
clock's east branch, where the trunk's non-default rule draws wires of a
width that the kit's width table does not list. A run of the same stage
with the stock limit of 64 passes (route-top-2) sat at 21 from its sixth
pass to its eleventh and was stopped.

Extraction took hold at FF to -35.7 ps (TNS -3,791.6 ps) and setup at SS
to -35.0 ps. No ECO stage exists for the top yet, so these stand.

Clock tree
----------

Insertion at SS after routing (``6_final.clock.txt``), lane insertion
from the lane's SS view:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ps)
   * - ``u_lane0`` to ``u_lane3`` taps
     - 196.2, 185.6, 232.2, 267.3
   * - Lane registers (tap plus 216.4 to 278.8)
     - 401.9 to 546.1
   * - Top registers (2,333)
     - 418.1 to 613.8, mean 459.4
   * - Flat, all ``clk`` sinks
     - 344.6 to 613.8, skew 269.2
   * - ``ring_clk`` taps
     - 461.0 to 469.5

The taps were padded to equal delay on placement parasitics with the
trunk estimated on M5, and they came apart by 82 ps once routed. The top's
own tree spreads 196 ps, because its registers reach from the channel of
lanes 0 and 1 to that of lanes 2 and 3. Hold repair answered the skew with
5,031 hold buffers, 19.1% of the top's cell area. A trunk padded on the
routed parasitics, and the top's outlying registers hung on the nearest
lane tap, are the next steps.

Names
-----

The clock stage named 32 of its buffers after the nets they drive. The
sign-off could not read the first final netlist::

    ERROR: Cannot add cell `\clk_rams_root_pad0' because a signal with the same name was already created

and the flat timing script stopped on the SPEF::

    Warning 1652: build/flow/waxwing_cmp/6_final.spef line 594374, pin ring_clk_entry:51 not found.

The final stage now renames any cell that shares a net's name, and it was
rerun on the routed database of route-top-3 for everything below. The
clock stage avoids those names too, which was checked on that stage alone
(no shared name, the same insertion and slack), so ``make gds-top``
rebuilds the top from its floorplan.

Own checks
----------

- Scan shift on the final netlist, with stand-in lanes: chain 16 has 2,331
  flops, and chains 0 to 15 pass through the lane pins with their exact
  lengths.
- Partition checks: channels of 8.208 um pass, no SLVT cell is used, and
  the top's hold buffers take 19.1% of its cell area (5,031), against 10%.
- Flat timing and the clock report stop on the scripts' own parasitic
  check, because 1,342 drivers at the lane pins are covered in part by the
  top's SPEF and in part by the lane's. With that check removed in a copy
  of the script, as information only, both levels together read:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func, SS
     - -10.6
     - -138.7
     - -8.2
     - -51.8
   * - func, FF
     - 177.6
     - 0
     - -48.9
     - -12,164.7

  The flat clock spans 345.9 ps (``u_fifo3`` register files) to 614.0 ps
  (``u_fifo3.stage2_data[10]``) at SS, a skew of 268.0 ps. The shift mode
  was not run.

Sign-off
--------

Run signoff-top-1 is ``signoff run signoff/waxwing_cmp.toml --record`` on
the final files (8 threads, 30 minutes). It read the pending list as it
stood before this record, so every row that no longer applied turned into
a failure, and the run ended::

    SIGNOFF FAIL waxwing_cmp (not signed off): 5 passed; failed: gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, lvs, corners, parasitics, sdc, constrained, exceptions, goals, record; open: routing, ir, drc, slack, clocks, electrical, levels

Each of the failed checks failed only on such a row. The open checks, in
the tool's words:

::

    fail hold/func/FF: -0.048634 ns (at least 0), s3_axis_tdata[61] to u_lane3/s_axis_tdata[61]; 277 of 7696 endpoints miss, by 7.204 ns in all
    fail output_setup/func/SS: -0.050323 ns (at least 0), u_lane3/scan_out[2] to scan_out[14]; 2 of 314 endpoints miss, by 0.0671 ns in all
    fail slew/func/SS: 23 pins over; worst clkbuf_leaf_216_clk_registers/A 0.4279 ns (at most 0.32), clkbuf_leaf_215_clk_registers/A 0.4278 ns (at most 0.32)
    fail slew/func/TT: 183.88 ps (at most 60), u_ring_reset.u_sync.q/CLK; 3 of 2335 pins over
    fail rules/Rect_Only/M5: 18 in .../routing/violations.txt: clk_trunk at 139.350 44.420 um, ...
    fail drop/VDD: 4.6649 % (at most 2), 32.7 mV at u_fifo0.g_sram[1].u_sram.u_macro (312.628, 122.784)
    fail drop/VSS: 5.1163 % (at most 2), 35.8 mV at u_lane3 (625.253, 73.44)
    fail rule/M6.W.2: 225 of 'Max. vertical width of M6 : 640nm' at (546.14, 50.88) in waxwing_cmp, ...
    fail rule/V7.M7.EN.1: 40 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    fail cmp_lane: build/signoff/cmp_lane/report.json says OPEN

The DRC deck ran on 210 of the die's 1,050 windows. Its markers and the
routing markers sit on the clock trunk, whose double-width rule is not a
width that the kit allows on M4 to M7. The trunk needs the kit's own
widths, and the mesh needs more M9 supply points, before the next run.
