# Waxwing-CMP

Waxwing-CMP is the frame compressor of an XFEL detector back-end ASIC. It
takes calibrated 16-bit pixels from a 4-megapixel detector read at about
8 kHz on four AXI4-Stream lanes, requantizes them to 10-bit codes that
follow the Poisson noise, transposes blocks of 1024 pixels into bit planes,
and codes each plane as zero, verbatim or Golomb-Rice runs. The top level
buffers each lane's blocks in SRAM FIFOs and merges them in frame order
onto one 256-bit stream to the DMA engine. It is implemented on ASAP7 at
1.0625 GHz (941 ps) in two levels: the hardened lane `cmp_lane`, placed
four times, and the top `waxwing_cmp`.

The design is **not signed off**. The RTL, the testbench and the lane's
placement are in place, and the lane has a clock tree and global routes as
a trial. Detailed routing of the lane has not completed, and the top has a
trial power grid and placement only. Every open item stands in
`signoff/pending`.

![Placed lane](runs/lane_placement.png)

The placed lane (run place-4): 136.9 x 138.2 um, the four plane-store
SRAMs as two facing pairs in the middle, pins for the pixel input on the
north edge and for the lane words on the east edge.

## Targets and results

Figures come from commit 01c6593 and the runs named in the table (*Runs*, in runs/). Figures from the clock tree and global route rest on estimated parasitics and the SRAMs' typical-only model, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | lane -5.1 ps at placement (ideal clocks), -7.6 ps after global route (estimate) | place-4, grt-1 |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | lane +9.6 ps after global route (estimate) | grt-1 |
| Input stalls in the workload | 0 | 0 | bench `workload` |
| Pixels per cycle, four lanes | >= 31.6 | 32.00 | bench `workload` |
| Skew, flat, SRAM pins included | <= 100 ps | lane alone 101.7 ps at SS after global route, SRAM pins the latest sinks; flat not measured | grt-1 |
| Insertion delay | <= 595 ps | lane alone 243.5 to 345.2 ps at SS; top trunk not built | grt-1 |
| Partition utilization | 52% | 49.7% (lane, placement) | place-4 |
| Channels between partitions | <= 10 um | 8 um planned, not measured | floorplan-top-1 |
| Strip shape | about 5:1 | 694.7 x 149.0 um, 4.7:1 (estimate from lane views) | floorplan-top-1 |
| Cells | 26,000 a lane, 11,000 top | 54,450 a lane, 7,851 top | synth-1, synth-top-1 |
| SLVT share | <= 25% of cells | 0% (none used yet) | place-4 |
| Hold buffers | < 10% of cell area | lane 3.1% after global route (3,549 buffers) | grt-1 |
| Static IR drop | 1% lane, 2% top | top trial 5.54% VDD, 11.02% VSS on assumed power; lane not run | place-top-1 |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | `make test` |
| Mutants caught | 26 of 30, 14 of 20 | lane 29/30 and 20/20, top 30/30 and 19/20 | `make test` |

The lane came out at twice the planned cells. The requantizer, the
coder's read-ahead buffer and the output queues account for most of it
(*Synthesis*, in runs/). The coder extracts four ones a cycle, the least
that keeps pace with one block per 128 cycles.

## What is closed and what is open

Closed:

- Specification, interface and design review, with the reference model
  and decoder (`doc/`, `model/`).
- Full-size RTL of every unit (`rtl/`), with the SRAMs, clock gates and
  synchronizers behind wrappers.
- The self-checking testbench, bit-exact against the model in twelve runs,
  with coverage and mutants at both levels.
- Constraints for both levels and modes, and the lane flow through
  detailed placement with scan flops stitched into four chains.

Open, in `signoff/pending`:

- Clock tree, routing, GDS and every layout check at both levels.
- Top power grid, placement and clock trunk.
- Flat timing, the clock report and the project's own checks that need a
  routed design.
- The status register does not yet show frame synchronization or a block
  in progress (design review item C4).

## Using the repository

The tools are those installed on the build machine: Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout's Python
module, Python 3.11 with pytest, jq, the ORFS ASAP7 platform under
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off
and is needed for `make test`.

| Command | What it does |
|---|---|
| `make test` | The test command: model tests, the function checks of both levels (bench, coverage, mutants), the lane flow through placement with its floorplan and flow checks, the early sign-off runs, and the four-state check |
| `make place-lane` | Lane synthesis, floorplan, power grid, placement and scan |
| `make clock-lane grt-lane` | Lane clock tree and global route (trials) |
| `make synth-top floorplan-top place-top` | Top synthesis, floorplan, power grid and placement (trial) |
| `make scan-shift-lane` | Scan shift simulation through the placed lane's chains |
| `make picture-lane` | The layout picture above |
| `make help` | Every target |

Build products go to `build/`, and every stage is redone when the content
of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, budgets, floorplan, verification plan, design review, model |
| `rtl/` | The RTL, one module a file |
| `sim/` | Behavioural models of the SRAM macros and the clock gate |
| `tb/` | The top-level testbench |
| `model/` | The Python reference model and decoder |
| `tests/` | Model tests, the case generator and its cases, the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | The Tcl flow library and the stage scripts of each level |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `runs/` | The run table and the records of the runs |
