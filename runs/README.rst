Runs
====

RTL freeze: the RTL is frozen at commit 1508d8a. Runs synth-2 and later
come from it, and a later RTL change needs a reason from a report, a
review or a failing test.

Every flow run that decided something has a row here and a record beside
this table. Timing is at SS with 5% derates and 30 ps setup uncertainty.
Before the clock tree the clocks are ideal and the wires are estimated
from placement. An empty cell means the figure does not exist at that
stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - lane
     - synthesis
     -
     -
     -
     -
     -
     - 54,450 cells, 8,417 um2
     - *Synthesis*
   * - synth-top-1
     - top
     - synthesis (lane as black box)
     -
     -
     -
     -
     -
     - 7,851 cells, 5,510 um2 with the register files
     - *Synthesis*
   * - place-1
     - lane
     - detailed placement
     - -167.4
     - -77,456
     -
     -
     -
     - 49.2%
     - *Lane placement*, run 1
   * - place-2
     - lane
     - detailed placement
     - -2.4
     - -14.9
     -
     -
     -
     - 49.2%
     - *Lane placement*, run 2
   * - place-3
     - lane
     - detailed placement
     - -5.1
     - -23.6
     -
     -
     -
     - 49.1% of 18,400 um2
     - *Lane placement*, run 3
   * - place-4
     - lane
     - detailed placement
     - -5.1
     - -23.6
     -
     -
     -
     - 49.7% of 18,400 um2
     - *Lane placement*, run 4
   * - floorplan-top-1
     - top
     - floorplan, lane views from placement (estimate)
     -
     -
     -
     -
     -
     - strip 694.656 x 149.04 um
     - *Waxwing-CMP floorplan*
   * - cts-1
     - lane
     - clock tree, setup and hold repair
     - -8.0
     - -134.4
     - 0.6 (FF)
     -
     -
     - 52% of 18,400 um2
     - *Lane clock tree and routing*
   * - grt-1
     - lane
     - global route and repair
     - -7.6
     - -40.6
     - 9.6 (FF)
     - 0
     -
     - 53% of 18,400 um2
     - *Lane clock tree and routing*
   * - route-1
     - lane
     - detailed route, stopped in its second iteration
     -
     -
     -
     - 0
     - 20,962 after the first iteration
     - 53% of 18,400 um2
     - *Lane clock tree and routing*
   * - place-top-1
     - top
     - detailed placement, lane views from placement (estimate)
     - -3,630.3
     - -1,953,524
     -
     -
     -
     - 31.0% of the top region's 18,909 um2
     - *Top placement*
   * - place-top-2
     - top
     - detailed placement, lane's clock insertion set to 0 (estimate)
     - -1.8
     - -1.8
     -
     -
     -
     - 31.0% of the top region's 18,909 um2
     - *Top placement*
   * - synth-2
     - lane
     - synthesis, status bits added
     -
     -
     -
     -
     -
     - 53,559 cells, 8,359 um2
     - *Lane to GDS*
   * - grt-2
     - lane
     - global route on cts-1 with 50/40/15/10% held back on M2 to M5
     - -30.8
     - -262.2
     - 9.3 (FF)
     - 0
     -
     - 53% of 18,400 um2
     - *Lane to GDS*
   * - route-2
     - lane
     - detailed route of grt-2, stopped in its second iteration
     -
     -
     -
     - 0
     - 17,522 after the first iteration
     - 53% of 18,400 um2
     - *Lane to GDS*
   * - place-5
     - lane
     - detailed placement
     - -1.8
     - -5.0
     -
     -
     -
     - 52% of 18,400 um2
     - *Lane to GDS*
   * - cts-2
     - lane
     - clock tree, setup and hold repair
     - -8.9
     - -159.9
     - 2.9 (FF)
     -
     -
     - 52% of 18,400 um2
     - *Lane to GDS*
   * - grt-3
     - lane
     - global route, stopped on GRT-0229 in the incremental repair
     -
     -
     -
     - 0
     -
     -
     - *Lane to GDS*
   * - grt-4
     - lane
     - global route, repair, second global route
     - -12.6
     - -280.1
     - 1.2 (FF)
     - 0
     -
     - 52% of 18,400 um2
     - *Lane to GDS*
   * - route-3
     - lane
     - detailed route, extraction
     - -17.9
     - -106.7
     - -0.5 (FF)
     - 0
     - 0
     - 52% of 18,400 um2
     - *Lane to GDS*
   * - eco-1
     - lane
     - ECO on route-3, fill, extraction, GDS and views
     - -10.6
     - -33.1
     - 4.7 (FF)
     - 0
     - 0
     - 52.2% of 18,400 um2
     - *Lane to GDS*
   * - route-top-0
     - top
     - detailed route on the lane's views from grt-1, stopped in pin access (DRT-0073)
     -
     -
     -
     - 0
     -
     -
     - *Top to GDS*
   * - route-top-1
     - top
     - detailed route with 3.24 um bands, stopped at 45 markers
     - -42.6 (global route)
     -
     - -17.0 (FF, global route)
     - 0
     - 45
     -
     - *Top to GDS*
   * - place-top-3
     - top
     - detailed placement on the views of eco-1
     - 4.5
     - 0
     -
     -
     -
     - 31.4% of the top region's 18,631 um2
     - *Top to GDS*
   * - cts-top-1
     - top
     - clock trunk, taps and tree, repair
     - -1.3
     - -1.4
     - 5.0 (FF)
     -
     -
     -
     - *Top to GDS*
   * - grt-top-1
     - top
     - global route and repair
     - -0.9
     - -1.6
     - 0.0 (FF)
     - 0
     -
     -
     - *Top to GDS*
   * - route-top-2
     - top
     - detailed route with 64 passes, stopped at 21 markers in pass 11
     -
     -
     -
     - 0
     - 21
     -
     - *Top to GDS*
   * - route-top-3
     - top
     - detailed route of eight passes, fill, extraction, GDS
     - -35.0
     - -36.4
     - -35.7 (FF)
     - 0
     - 21
     - 34.4% of the top region
     - *Top to GDS*
   * - signoff-1
     - lane
     - whole sign-off run on eco-1: SIGNOFF OPEN, 23 checks passed
     - -10.6
     - -33.1
     - 4.0 (FF)
     - 0
     - 0
     - 52.2% of 18,400 um2
     - *Lane to GDS*
   * - signoff-top-1
     - top
     - whole sign-off run on route-top-3
     - -50.3 (output budget)
     -
     - -48.6 (FF)
     - 0
     - 21 routing markers
     -
     - *Top to GDS*
   * - synth-3
     - lane
     - synthesis, register arrays mapped to flops first
     -
     -
     -
     -
     -
     - 54,310 cells, 8,361 um2
     - *Sign-off from a clean checkout*
   * - place-6
     - lane
     - detailed placement
     - -6.1
     - -41.1
     -
     -
     -
     - 52%
     - *Sign-off from a clean checkout*
   * - cts-3
     - lane
     - clock tree and repair
     - -8.6
     - -239.7
     - 2.8
     -
     -
     - 52%
     - *Sign-off from a clean checkout*
   * - grt-5
     - lane
     - global route and repair
     - -10.9
     - -216.6
     - -3.0
     - 0
     -
     - 52%
     - *Sign-off from a clean checkout*
   * - route-4
     - lane
     - detailed route, extracted
     - -9.2
     - -128.4
     - -5.6
     -
     - 0
     - 52%
     - *Sign-off from a clean checkout*
   * - eco-2
     - lane
     - ECO on route-4, stopped four times, then ended by hand
     -
     -
     -
     -
     -
     -
     - *Sign-off from a clean checkout*
   * - cts-top-2
     - top
     - clock tree and repair, second structure
     - -2.5
     - -11.2
     - 7.6
     -
     -
     - 2,008 hold buffers
     - *Top clock tree, second structure*
   * - grt-top-2
     - top
     - global route and repair
     - 0.7
     - 0
     - -57.3
     - 0
     -
     - 2,147 hold buffers
     - *Top clock tree, second structure*
   * - route-top-4
     - top
     - detailed route, extracted
     - 0.0
     - 0
     - 6.5
     -
     - 0
     -
     - *Top clock tree, second structure*
   * - balance-top-1
     - top
     - tap balance on route-top-4 (5 pads)
     - -8.2
     - -8.2
     - 7.6
     -
     - 0
     -
     - *Top clock tree, second structure*
   * - eco-top-1
     - top
     - ECO and final database
     - -0.1
     - -0.1
     - 7.9
     -
     - 0
     -
     - *Top clock tree, second structure*
   * - signoff-top-2
     - top
     - whole sign-off run on eco-top-1
     - -0.06
     -
     - 7.9 (FF)
     -
     - 242 markers, 1 open net
     - 9.72% hold buffers
     - *Top clock tree, second structure*
   * - eco-top-2
     - top
     - tap balance and ECO again on route-top-4, with the fixed stages
     - -0.1
     - -0.1
     - 7.7
     -
     - 0
     -
     - *Top clock tree, second structure*
   * - signoff-top-3
     - top
     - sign-off without DRC and mutants, on eco-top-2
     - -0.07
     -
     - 7.7 (FF)
     -
     - not run
     - 9.70% hold buffers
     - *Top clock tree, second structure*
   * - eco-3
     - lane
     - ECO, every signal net routed again from its guides
     - -2.6
     - -8.8
     - 5.3
     -
     - 0
     - 23 hold buffers, 36 cells changed
     - *Sign-off from a clean checkout*
   * - signoff-2
     - lane
     - whole sign-off run on eco-3
     - -2.6
     - -8.8
     - 5.3 (FF)
     -
     - clean
     - 52.0%, SIGNOFF OPEN
     - *Sign-off from a clean checkout*
   * - place-top-4
     - top
     - placement, narrow M8 grid
     - 0.8
     - 0
     -
     -
     -
     - 34.2% of the top region
     - *Sign-off from a clean checkout*
   * - cts-top-3
     - top
     - clock tree and repair
     - -4.4
     - -28.4
     - 8.8
     -
     -
     - 1,840 hold buffers
     - *Sign-off from a clean checkout*
   * - grt-top-3
     - top
     - global route and repair
     - 0.7
     - 0
     - -17.3
     - 0
     -
     - 77 more hold buffers
     - *Sign-off from a clean checkout*
   * - route-top-5
     - top
     - detailed route, extracted
     - 8.7
     - 0
     - 7.6
     -
     - 0
     -
     - *Sign-off from a clean checkout*
   * - balance-top-2
     - top
     - tap balance (2 pads)
     - -5.3
     - -5.3
     - 7.6
     -
     - 0
     -
     - *Sign-off from a clean checkout*
   * - eco-top-3
     - top
     - ECO and final database
     - 2.9
     - 0
     - 7.6
     -
     - 0
     - 8.51% hold buffers
     - *Sign-off from a clean checkout*
   * - signoff-top-4
     - top
     - whole sign-off run on eco-top-3
     - 3.6
     -
     - 7.6 (FF)
     -
     - clean
     - 8.51% hold buffers, SIGNOFF OPEN
     - *Sign-off from a clean checkout*
   * - synth-w2
     - lane
     - synthesis, ONES_PER_CYCLE = 2
     -
     -
     -
     -
     -
     - 52,883 cells, 8,177 um2
     - *Synthesis*
   * - synth-w3
     - lane
     - synthesis, ONES_PER_CYCLE = 3
     -
     -
     -
     -
     -
     - 54,131 cells, 8,327 um2
     - *Synthesis*
   * - place-7
     - lane
     - detailed placement
     - -0.4
     - -0.4
     -
     -
     -
     - core 18,459 um2
     - *Lane closure runs*
   * - cts-4
     - lane
     - clock tree, setup and hold repair
     - -8.6
     - -178.8
     - 2.0 (FF)
     -
     -
     - 2,864 hold buffers
     - *Lane closure runs*
   * - grt-6
     - lane
     - global route and repair
     - 1.4
     - 0.0
     - -18.9 (FF)
     - 0
     -
     -
     - *Lane closure runs*
   * - route-5
     - lane
     - detailed route, extracted
     - 2.1
     - 0.0
     - -15.1 (FF)
     -
     - 0
     -
     - *Lane closure runs*
   * - eco-4
     - lane
     - ECO, detailed route, extracted
     - 3.8
     - 0.0
     - 0.6 (FF)
     -
     - 0
     - 52.15%
     - *Lane closure runs*
   * - signoff-3
     - lane
     - sign-off of eco-4: SIGNOFF PASS
     - 3.8
     -
     - 0.6 (FF)
     -
     - 0
     - 18,991 um2 die
     - *Lane closure runs*
   * - cts-5
     - lane
     - clock tree with a buffer for each SRAM (trial)
     - -7.4
     - -144.7
     - 2.0 (FF)
     -
     -
     - 2,774 hold buffers
     - *Lane closure runs*
   * - grt-7
     - lane
     - global route after cts-5 (trial, stopped in detailed route)
     - -5.9
     - -11.9
     - -5.1 (FF)
     - 0
     -
     - 197 hold buffers
     - *Lane closure runs*
   * - place-top-5
     - top
     - placement, reset registers moved after stitching (stopped)
     -
     -
     -
     -
     -
     -
     - *Top closure trials*
   * - place-top-6
     - top
     - placement
     - 1.2
     - 0.0
     -
     -
     -
     -
     - *Top closure trials*
   * - cts-top-4
     - top
     - clock tree and repair
     - -4.3
     - -24.4
     - 7.3 (FF)
     -
     -
     - 1,877 hold buffers
     - *Top closure trials*
   * - grt-top-4
     - top
     - global route and repair (stopped)
     - -173.7
     - -470.7
     - -2.2 (FF)
     - 0
     -
     - 1,778 hold buffers
     - *Top closure trials*
   * - grt-top-5
     - top
     - global route and repair
     - -33.7
     - -548.5
     - -0.4 (FF)
     - 0
     -
     - 430 hold buffers
     - *Top closure trials*
   * - route-top-6
     - top
     - detailed route, extracted
     - -1.1
     - -1.1
     - -2.8 (FF)
     -
     - 0
     -
     - *Top closure trials*
   * - balance-top-3
     - top
     - tap balance, two rounds
     - -6.4
     - -6.4
     - 1.9 (FF)
     -
     - 0
     - 3 pads
     - *Top closure trials*
   * - eco-top-4
     - top
     - ECO, detailed route (stopped)
     -
     -
     -
     -
     -
     -
     - *Top closure trials*
   * - place-top-7
     - top
     - placement on the lane of eco-4
     - 2.8
     - 0.0
     -
     -
     -
     -
     - *Top closure trials*
   * - cts-top-5
     - top
     - clock tree and repair
     - -15.3
     - -49.8
     - 9.0 (FF)
     -
     -
     - 2,207 hold buffers
     - *Top closure trials*
   * - grt-top-6
     - top
     - global route and repair
     - -15.8
     - -18.6
     - -2.8 (FF)
     - 0
     -
     - 268 hold buffers
     - *Top closure trials*
   * - route-top-7
     - top
     - detailed route, extracted, lane of eco-4
     - -3.9
     - -3.9
     - 5.8 (FF)
     -
     - 0
     -
     - *Top closure trials*
   * - cts-6
     - lane
     - clock tree with gate pads and moves (stopped)
     -
     -
     -
     -
     -
     - 2,832 hold buffers
     - *Lane closure runs*
   * - grt-8
     - lane
     - global route before repair (stopped)
     - -53.5
     - -13,115.7
     - -9.7 (FF)
     -
     -
     -
     - *Lane closure runs*
   * - cts-7
     - lane
     - clock tree, SRAM clock feeds
     - -8.1
     - -165.5
     - 2.0 (FF)
     -
     -
     - 9,507 um2, 2,562 hold buffers
     - *Lane closure runs*
   * - grt-9
     - lane
     - global route and repair, SRAM clock feeds
     - -3.8
     - -11.0
     - -8.1 (FF)
     - 0
     -
     - 9,559 um2, 272 hold buffers
     - *Lane closure runs*
   * - cts-8
     - lane
     - clock tree, SRAM clock feeds and HB1xp67
     - -6.6
     - -155.3
     - 2.5 (FF)
     -
     -
     - 9,464 um2, 2,479 hold buffers
     - *Lane closure runs*
   * - grt-10
     - lane
     - global route and repair, SRAM clock feeds and HB1xp67
     - -34.1
     - -84.1
     - 2.7 (FF)
     - 0
     -
     - 9,512 um2, 550 hold buffers
     - *Lane closure runs*
   * - balance-top-4
     - top
     - tap balance, pads on the tap inputs
     - -86.2
     - -162.0
     - -46.7 (FF)
     -
     - 0
     - 2 pads
     - *Top closure trials*
   * - balance-top-5
     - top
     - tap balance, BUFx2 pads on the tap outputs
     - -42.5
     - -72.1
     - 1.3 (FF)
     -
     - 0
     - 2 pads
     - *Top closure trials*
   * - balance-top-6
     - top
     - tap balance, copies of the tap on its output
     - -19.6
     - -26.3
     - 6.2 (FF)
     -
     - 0
     - 2 pads
     - *Top closure trials*
   * - eco-top-5
     - top
     - ECO on balance-top-6 (stopped)
     -
     -
     -
     -
     -
     -
     - *Top closure trials*
   * - balance-top-7
     - top
     - tap balance, saved ahead of extraction
     - -19.6
     - -26.3
     - 6.2 (FF)
     -
     - 0
     - 2 pads
     - *Top closure trials*
   * - route-6
     - lane
     - detailed route, extracted, SRAM clock feeds and HB1xp67
     - -13.3
     - -153.8
     - 5.4 (FF)
     -
     - 0
     - 9,512 um2
     - *Lane closure runs*
   * - eco-5
     - lane
     - ECO (killed for memory in detailed route)
     -
     -
     -
     -
     -
     -
     - *Lane closure runs*
   * - cts-9
     - lane
     - clock tree, HB1xp67
     - -9.4
     - -194.3
     - 2.5 (FF)
     -
     -
     - 9,482 um2, 2,754 hold buffers
     - *Lane closure runs*
   * - grt-11
     - lane
     - global route and repair, HB1xp67
     - -1.3
     - -3.9
     - 3.6 (FF)
     - 0
     -
     - 9,532 um2, 467 hold buffers
     - *Lane closure runs*
   * - route-7
     - lane
     - detailed route, extracted, HB1xp67
     - -12.3
     - -77.9
     - -1.3 (FF)
     -
     - 0
     - 9,532 um2
     - *Lane closure runs*
   * - eco-6
     - lane
     - ECO, detailed route, extracted, HB1xp67
     - -12.6
     - -22.9
     - 3.8 (FF)
     -
     - 0
     - 9,534 um2, 51.65%
     - *Lane closure runs*
   * - eco-top-6
     - top
     - ECO, detailed route, final database
     - 8.6
     - 0.0
     - 6.2 (FF)
     -
     - 0
     - 2,916 hold buffers (11.61%)
     - *Top closure trials*
   * - signoff-top-5
     - top
     - sign-off of eco-top-6 with the lane of eco-4
     - 6.7
     - 0.0
     - 6.2 (FF)
     -
     - 0
     - SIGNOFF FAIL (electrical)
     - *Top closure trials*
   * - place-top-8
     - top
     - placement, delay cells in every hold repair
     - 2.6
     - 0.0
     -
     -
     -
     - 310 lane pin buffers
     - *Lane pins and hold cells at the top*
   * - cts-top-6
     - top
     - clock tree and repair
     - -61.0
     - -473.4
     - 9.3 (FF)
     -
     -
     - 1,042 HB4xp67 and 17 BUFx2 hold cells
     - *Lane pins and hold cells at the top*
   * - grt-top-7
     - top
     - global route and repair (stopped)
     - -21.7
     - -21.7
     - -22.7 (FF)
     - 0
     -
     - no hold cell inserted, 959 misses left
     - *Lane pins and hold cells at the top*
   * - place-top-9
     - top
     - placement (stopped, RSZ-3006)
     -
     -
     -
     -
     -
     -
     - *Lane pins and hold cells at the top*
   * - place-top-10
     - top
     - placement
     - 2.6
     - 0.0
     -
     -
     -
     - 310 lane pin buffers
     - *Lane pins and hold cells at the top*
   * - cts-top-7
     - top
     - clock tree and repair
     - -12.2
     - -56.4
     - 9.3 (FF)
     -
     -
     - 1,040 HB4xp67 and 17 BUFx2 hold cells
     - *Lane pins and hold cells at the top*
   * - grt-top-8
     - top
     - global route and repair
     - -34.0
     - -65.0
     - -0.5 (FF)
     - 0
     -
     -
     - *Lane pins and hold cells at the top*
   * - grt-top-9
     - top
     - global route, band repeaters (trial)
     - -39.9
     - -416.2
     - 2.3 (FF)
     - 0
     -
     - 307 band repeaters
     - *Lane pins and hold cells at the top*
   * - route-top-8
     - top
     - detailed route, extracted
     - 19.9
     - 0.0
     - 8.5 (FF)
     -
     - 0
     -
     - *Lane pins and hold cells at the top*
   * - balance-top-8
     - top
     - tap balance, extracted
     - 24.0
     - 0.0
     - 7.9 (FF)
     -
     - 0
     - 2 pads
     - *Lane pins and hold cells at the top*
   * - eco-top-7
     - top
     - ECO, final database
     - 21.3
     - 0.0
     - 8.3 (FF)
     -
     - 0
     - 1,499 hold buffers (7.81%)
     - *Lane pins and hold cells at the top*
   * - cts-10
     - lane
     - clock tree, HB4xp67 in the first hold repair (trial)
     - -9.1
     - -181.8
     - 3.2 (FF)
     -
     -
     - 9,546 um2, 2,190 HB4xp67
     - *Lane closure runs*
   * - rel-lane
     - lane
     - ``make gds-lane views-lane-final`` in a clean clone
     - 3.8
     - 0.0
     - 0.6 (FF)
     -
     - 0
     - 9,625 um2, identical to eco-4
     - *Release runs*
   * - signoff-4
     - lane
     - sign-off of rel-lane
     - 3.8
     - 0.0
     - 0.6 (FF)
     -
     - 0
     - SIGNOFF PASS, 27 checks (lock not applicable)
     - *Release runs*
   * - rel-top
     - top
     - ``make signoff`` in the clean clone, ECO of two rounds
     - 21.2
     - 0.0
     - 8.3 (FF)
     -
     - 0
     - 1,499 hold buffers (7.80%)
     - *Release runs*
   * - signoff-top-7
     - top
     - sign-off of rel-top
     - 18.6
     - 0.0
     - 8.3 (FF)
     -
     - 0
     - SIGNOFF OPEN (electrical, one pin)
     - *Release runs*
   * - eco-top-8
     - top
     - ECO without BUFx2 on the tap balance of rel-top
     - 17.2
     - 0.0
     - 8.4 (FF)
     -
     - 0
     - no slew or load miss
     - *Lane pins and hold cells at the top*
   * - signoff-top-8
     - top
     - final stage and sign-off of eco-top-8, beside the lane of eco-4
     - 18.6
     - 0.0
     - 8.4 (FF)
     -
     - 0
     - SIGNOFF FAIL on levels and record only, both from the folder (no lane sign-off in it); electrical passes
     - *Lane pins and hold cells at the top*
   * - rel2-lane
     - lane
     - ``make signoff`` in a clean clone of 0b995d1, lane to GDS and views
     - 3.8
     - 0.0
     - 0.6 (FF)
     -
     - 0
     - 9,625 um2, identical to eco-4
     - *Release runs*
   * - signoff-5
     - lane
     - sign-off of rel2-lane
     - 3.8
     - 0.0
     - 0.6 (FF)
     -
     - 0
     - SIGNOFF PASS, 28 checks
     - *Release runs*
   * - rel2-top
     - top
     - ``make signoff`` in the same clone, ECO of one round
     - 21.3
     - 0.0
     - 8.4 (FF)
     -
     - 0
     - 1,499 hold buffers (7.80%)
     - *Release runs*
   * - signoff-top-9
     - top
     - sign-off of rel2-top
     - 18.6
     - 0.0
     - 8.4 (FF)
     -
     - 0
     - SIGNOFF PASS, 29 checks
     - *Release runs*
   * - cts-11
     - lane
     - clock tree, chains ordered on the tree
     - -9.2
     - -130.8
     - 3.6 (FF)
     -
     -
     - 9,390 um2, 926 hold buffers (70 on scan inputs)
     - *Scan order on the clock tree*
   * - grt-12
     - lane
     - global route and repair
     - -22.4
     - -374.9
     - -9.2 (FF)
     - 0
     -
     - 9,436 um2, 1,265 hold buffers (98 on scan inputs)
     - *Scan order on the clock tree*
   * - route-8
     - lane
     - detailed route, extracted, 14 threads
     - -14.9
     - -239.6
     - -8.5 (FF)
     -
     - 0
     - 9,436 um2
     - *Scan order on the clock tree*
   * - eco-7
     - lane
     - ECO, every net routed again, 14 threads
     - -9.0
     - -26.7
     - 0.7 (FF)
     -
     - 0
     - 9,441 um2, 51.15%, 1,314 hold buffers
     - *Scan order on the clock tree*
   * - eco-8
     - lane
     - ECO routing only the changed nets (trial, stopped on DRT-1231)
     -
     -
     -
     -
     -
     -
     - *Scan order on the clock tree*
   * - eco-9
     - lane
     - ECO with 15 ps setup and 8 ps hold margins, every net routed again
     - -7.9
     - -19.2
     - 4.0 (FF)
     -
     - 0
     - 9,446 um2, 51.17%, 1,365 hold buffers
     - *Scan order on the clock tree*
   * - cts-12
     - lane
     - clock tree, active-table gates one level up (trial, stopped)
     - -9.2
     - -149.8
     - 3.6 (FF)
     -
     -
     - 9,389 um2, 930 hold buffers
     - *Scan order on the clock tree*
   * - signoff-6
     - lane
     - sign-off of eco-9
     - -7.9
     - -19.2
     - 4.0 (FF)
     -
     - 0
     - SIGNOFF FAIL, 27 passed, slack failed
     - *Scan order on the clock tree*
   * - cts-13
     - lane
     - clock tree, builder's delay buffer above 12 active-table gates taken out
     - -9.7
     - -216.0
     - 3.6 (FF)
     -
     -
     - 9,387 um2, 932 hold buffers
     - *Scan order on the clock tree*
   * - grt-14
     - lane
     - global route and repair
     - -4.1
     - -11.6
     - 1.4 (FF)
     - 0
     -
     - 9,427 um2, 1,250 hold buffers (105 on scan inputs)
     - *Scan order on the clock tree*
   * - rel3-lane
     - lane
     - release 1.1 attempt: synthesis to ECO, stopped in the views session
     - -15.8
     - -88.5
     - 4.4 (FF)
     -
     - 1
     - 9,432 um2, 1,293 hold buffers (106 on scan inputs)
     - *Release runs*
   * - swap-1
     - lane
     - threshold swaps on eco-9
     - 5.2
     - 0.0
     - 4.0 (FF)
     -
     - 0
     - 9,446 um2, 42 cells to LVT
     - *Release runs*
   * - swap-2
     - lane
     - threshold swaps on rel3-lane's ECO, final stage and views
     - 2.1
     - 0.0
     - 4.4 (FF)
     -
     - 1
     - 9,432 um2, 122 cells to LVT
     - *Release runs*
   * - signoff-7
     - lane
     - sign-off of swap-2
     - 2.1
     - 0.0
     - 4.4 (FF)
     -
     - 1 (routing check)
     - SIGNOFF FAIL: routing, and slack on its stale pending row only
     - *Release runs*
   * - route-9
     - lane
     - detailed route of rel3-lane's global route with M5 blocked inside the SRAM pin edges
     - -13.6
     - -195.6
     - -0.4 (FF)
     -
     - 0
     - 9,427 um2
     - *Release runs*
   * - eco-top-9
     - top
     - clock tree to final database on the lane of swap-2
     - -27.8
     - -27.8
     - 7.4 (FF)
     -
     - 0
     - 82,463 um2 (with the lanes)
     - *Release runs*
   * - balance-top-9
     - top
     - trial: clock tree to tap balance on eco-top-9's lane views with the top changes of commit bf737eb
     - +21.7
     - 0
     - 8.0 (FF, lane arcs at 0.85 early)
     - 0
     - 0
     -
     - *Release runs*
   * - rel4-lane
     - lane
     - release 1.1: synthesis to views
     - +2.6
     - 0
     - 7.3 (FF)
     - 0
     - 0
     - 9,432 um2 (51.1%), 1,297 hold buffers (106 on scan inputs)
     - *Release runs*
   * - signoff-8
     - lane
     - sign-off of rel4-lane: SIGNOFF PASS, 28 checks
     - +2.6
     -
     - 7.3 (FF)
     -
     - 0
     - 46,618 cells, 41.4 mW
     - *Release runs*
   * - rel4-top
     - top
     - release 1.1: synthesis to final database on rel4-lane
     - +24.0
     - 0
     - 0.7 (FF, lane arcs at 0.85 early)
     - 0
     - 0
     - 82,431 um2 (with the lanes), 1,247 hold buffers
     - *Release runs*
   * - signoff-top-11
     - top
     - sign-off of rel4-top: SIGNOFF PASS, 29 checks
     - +24.0
     -
     - 0.7 (FF)
     -
     - 0
     - 11,896 cells placed, 317.8 mW
     - *Release runs*

The placement runs come from the RTL of commit 32c0762 and the flow as
committed in f0996f2. Run place-4 is what ``make place-lane`` rebuilds.
Runs cts-1, grt-1 and route-1 start from the database of run place-4. Their clocks
are propagated, and their hold column is read at FF with the same derates.

Runs grt-2 and route-2 are trials on the database of cts-1. Runs synth-2,
place-5, cts-2, grt-4, route-3 and eco-1 come from the RTL of commit
1508d8a and are what ``make gds-lane views-lane-final`` rebuilds. Run
grt-3 stopped in the stage that grt-4 replaced. From route-3 on, timing uses the
parasitics extracted from the routed lane.

Runs place-top-1 and place-top-2 read the lane's views of run place-4.
Run place-top-1 is what ``make place-top`` rebuilds. Its slack is set by
the lane view's clock insertion of 3.7 ns, which is not a real figure.
Run place-top-2 repeats the placement stage on a copy of that view with
the insertion set to 0, as a diagnosis, and no target builds it.

Runs route-top-0 and route-top-1 are trials on the lane's views from
grt-1. Runs place-top-3 to route-top-3 read the views of eco-1 and
come from the RTL of commit 1508d8a. Run route-top-3 is run route-top-2's
stage with the limit of eight passes, and its final stage was rerun by
hand with the rename of commit 5d463f6, because the clock-stage change of
commit 6c4e863 makes ``make gds-top`` rebuild the top from its floorplan.

Runs synth-3 to eco-2 are ``make signoff`` from a clean clone of commit
f9b813d, resumed in the same checkout at later commits that changed only
the ECO stages and the top's flow (record *Sign-off from a clean
checkout*). Runs cts-top-2 to eco-top-1 rebuild the top from the
placement of place-top-3 on the views of eco-1, with the top's flow of
commits c2f6215 to ccee9b9, by running the stage scripts in a folder of
their own. Their final database is the one that signoff-top-2 reads. Run
eco-top-2 repeats the tap balance and ECO stages on route-top-4 with
commit 2d158cf, and signoff-top-3 judges it without the DRC and mutants
checks, as a partial run.

Runs eco-3 to eco-top-3 are the second attempt of ``make signoff`` in
that clone, at commits 318c4ca (lane ECO, final database and views) and
fc88be4 (everything after), with 10 threads for the top's detailed routes
(record *Sign-off from a clean checkout*). Runs signoff-2 and
signoff-top-4 judge them.

Runs synth-w2 and synth-w3 are ``make synth-lane`` at commit 18f1e49 on a
copy of the lane package with another coder width, in a build folder of
their own. No target builds them, and the RTL stays at a width of 4.

Runs place-7 to eco-4 are ``make gds-lane views-lane-final`` at commit
dcfadc4 in the working build, from the synthesis of synth-3, and
signoff-3 judges them. Run cts-5 is the same clock stage with a buffer of
its own for each SRAM, from the placement of place-7 in a build folder of
its own; no commit's flow builds it.

Runs place-top-5 to eco-top-4 build the top at commit bbd927f and the
fixes recorded in *Top closure trials* on the lane of eco-3, with its
views written anew, in a checkout and build folder of their own. Runs
place-top-7 to route-top-7 are ``make gds-top`` in the working build on the
lane of eco-4, at commit 9e77473; the run was stopped in its tap balance
at the end of the session.

Runs cts-6 to grt-10 are trials of the lane's clock stage from the
placement of place-7, each in a build folder of its own with the change
described in *Lane closure runs*; no commit's flow builds them. Runs
balance-top-4 to balance-top-7 and eco-top-5 continue route-top-7 in the
working build with the balance stage of commits d3bfbd5, 2f27368, b85751a
and 71264b8 in turn. Run eco-top-5 was stopped in its detailed route,
whose first pass read 218,646 violations at 20%. Run eco-top-6 is ``make
gds-top`` on balance-top-7, and the flat timing, clock report and
partition checks of *Top closure trials* read it with the lane of eco-4.
Runs route-6 and eco-5 continue cts-8. Runs cts-9 to eco-6 are a clock
stage trial like cts-8 without the SRAM clock feeds, taken on through
``make eco-lane`` in their own build folder.

Runs place-top-8 to grt-top-7 are ``make gds-top`` in the working build
on the lane of eco-4, with the flow of commit 7af6c6a and the delay cells
free in every hold repair, stopped after global route. Run place-top-9
is commit 7af6c6a, stopped in placement. Runs place-top-10 to eco-top-7
are ``make gds-top`` at commit ffffc5b in the working build on the lane
of eco-4, and the own checks of *Lane pins and hold cells at the top*
read them. Its tap balance ran while the setup file held the uncalled
procedure of trial grt-top-9, and its stamps were renewed by hand after
that file was restored. Run grt-top-9 repeats the placement, clock and
global route stages of place-top-10 with repeaters on the band nets, in
a build folder of its own; no commit's flow builds it. Run cts-10 is the
lane's clock stage from the placement of place-7 with the delay cells free
in its first hold repair, in a build folder of its own; no commit's flow
builds it.

Runs rel-lane, signoff-4, rel-top and signoff-top-7 are the first release run
(record *Release runs*): ``make gds-lane views-lane-final`` in a clean
clone of commit 337c666, then ``make signoff`` in the same clone at commit
ffffc5b, with commit b53f1f4 brought in before the top's ECO. Run
eco-top-8 is the ECO of commit 97c4490 on the tap balance of rel-top, in
a build folder of its own. Run signoff-top-8 is its final stage and GDS,
run by hand with the scripts of that commit in the same folder beside the
lane of eco-4, and the sign-off and own checks on them.

Runs rel2-lane, signoff-5, rel2-top and signoff-top-9 are the release 1.0
run (record *Release runs*): one ``make signoff`` in a clean clone of
commit 0b995d1 with an empty build folder, without a stop.

Run rel3-lane is the first release 1.1 attempt (record *Release runs*):
``make signoff`` in a clean clone of commit 4f8f810 with an empty build
folder, stopped by the lane's views session. Runs swap-2, signoff-7 and
eco-top-9 are one ``make signoff`` in a clean clone of commit 07f8481
whose build folder held a copy of rel3-lane's lane folder; it is not a
release run. Runs swap-1 and route-9 ran by hand in build folders of
their own, on eco-9's ECO database and on rel3-lane's global route.

Two runs of ``make signoff`` from clean clones, with an empty build
folder and HOME, were stopped in the lane's stages once a trial on the
working build had shown that their tap balance would fail: the clone of
commit d3bfbd5 after balance-top-4, in global route, and the clone of
commit 2f27368 after balance-top-5, in detailed route. The synthesis,
placement, clock tree and global route reports of the second were
identical to those of synth-3 and place-7 to grt-6.

Runs rel4-lane, signoff-8, rel4-top and signoff-top-11 are the release
1.1 run (record *Release runs*): ``make gds-lane views-lane-final`` in a
clean clone of commit a3e075b with an empty build folder, then ``make
signoff`` in the same clone at commit bf737eb, which differs from a3e075b
only in the top's flow and the pending list and rebuilt no lane stage.
Run balance-top-9 (with cts-top-8, grt-top-10 and route-top-9, the
stages named in the record) ran the top's stage scripts, as committed in
bf737eb but for one comment, by
hand from eco-top-9's placement on eco-top-9's lane views, in a build
folder of its own, and was stopped at the start of its ECO.
