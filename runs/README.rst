Runs
====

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

The placement runs come from the RTL of commit 32c0762 and the flow as
committed in f0996f2. Run place-4 is what ``make place-lane`` rebuilds.
