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

The design is **not signed off**. Both levels have been built from RTL to
GDS. The lane's last whole `signoff` run ends in SIGNOFF OPEN with 23
checks passed and four open (run signoff-1). The top, rebuilt with a new
clock structure (runs cts-top-2 to eco-top-2), passes hold, its output
budgets, routing, LVS, equivalence, the RTL comparison and gate-level
simulation (signoff-top-3, a run without DRC and mutants, which passed in
signoff-top-2). It misses setup by 0.07 ps on one endpoint, slew on two
pins, the clock slew limit at one ring flip-flop and static drop (4.66%
and 5.11% against 2%), and DRC fails at the via stacks from the M8 mesh
into the lanes. Flat timing misses setup at SS by 54.8 ps on one scan
input path, and flat skew is 104.3 ps against 100 ps. A `make signoff`
from a clean checkout was started and stopped in the lane's ECO (record
*Sign-off from a clean checkout*). The misses are listed below and in
`signoff/pending`. The RTL is frozen at commit 1508d8a.

![Routed lane, M4 and M5](runs/lane_final.png)

The routed lane (run eco-1): 136.9 x 138.2 um, the four plane-store SRAMs
as two facing pairs in the middle, M4 wires in blue and M5 in green.

## Targets and results

Figures come from the runs named in the table
(*Runs*, in runs/). Paths through the SRAMs rest on their typical-only
model, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | lane -10.6 ps (8 endpoints of the requantizer's segment search); top -0.07 ps on one endpoint, output budgets met; flat -54.8 ps at a lane 0 scan input pin | signoff-1, signoff-top-3, eco-top-2 |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | lane +4.0 ps; top +7.7 ps; flat +4.7 ps | signoff-1, signoff-top-3, eco-top-2 |
| Input stalls in the workload | 0 | 0 | bench `workload` |
| Pixels per cycle, four lanes | >= 31.6 | 32.00 | bench `workload` |
| Skew, flat, SRAM pins included | <= 100 ps | 104.3 ps at SS (78.3 ps at FF), from the top's register files, 60 ps ahead for their hold, to the lanes' SRAMs; lane alone 93.2 ps | eco-top-2, eco-1 |
| Insertion delay | <= 595 ps | 513.1 ps at SS at a lane SRAM clock pin (taps 204.8 to 218.3 ps) | eco-top-2, eco-1 |
| Partition utilization | 52% | lane 52.2% (cells, taps and SRAMs over the core) | eco-1 |
| Channels between partitions | <= 10 um | 8.208 um between lanes 0 and 1 and between lanes 2 and 3 | route-top-3 |
| Strip shape | about 5:1 | 694.656 x 146.88 um (102,031 um2), 4.7:1 | route-top-3 |
| Lane die at 52% utilization | | 136.944 x 138.24 um (18,931 um2) | eco-1 |
| Cells | 26,000 a lane, 11,000 top | lane 54,872 placed (46,401 logic cells as the sign-off counts them, against 52,000 planned and 78,000 at most); top 7,846 in synthesis, 6,853 logic cells as the sign-off counts them | signoff-1, signoff-top-2 |
| SLVT share | <= 25% of cells | 0% (no SLVT cell is used) | eco-1, route-top-3 |
| Hold buffers | < 10% of cell area | lane 2.96% (3,285 buffers); top 9.70% (2,311 buffers) | eco-1, eco-top-2 |
| Static IR drop | 1% lane, 2% top | lane 0.55% VSS, 0.41% VDD; top 4.66% VDD, 5.11% VSS | signoff-1, signoff-top-3 |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | `make test` |
| Mutants caught | 26 of 30, 14 of 20 | lane 29/30 and 20/20, top 30/30 and 19/20 | signoff-1, signoff-top-2 |
| DRC, LVS | clean | lane clean; top LVS and routing clean (signoff-top-3); top DRC 208 M6.W.2 and 34 V7.M7.EN.1 markers on 210 of 1,050 windows at the M6 and M7 pads (1.6 um tall) of the supply stacks into the lanes (signoff-top-2, same grid) | signoff-1, signoff-top-2, signoff-top-3 |


## Own checks and open items

| Check | Result | Run |
|---|---|---|
| Scan shift, lane (final netlist) | pass: chains of 2,830, 2,830, 2,830 and 782 flops | eco-1 |
| Scan shift, top (final netlist, stand-in lanes) | pass: chain 16 of 2,331 flops, chains 0 to 15 through the lane pins | eco-top-2 |
| Four-state simulation (Icarus) | pass: no control output unknown after reset | `make test` |
| Partition checks | fail: lane utilization 52.2% against 52%; top hold buffers 9.70%, channels and SLVT pass | eco-1, eco-top-2 |
| Flat timing | fail: func SS setup -54.8 ps (TNS -191.0 ps) at `u_lane0/u_packer.spare[115]/SI`; func FF hold +4.7 ps; shift passes at SS and FF. The sessions read one SPEF stitched at the lane pins | eco-top-2, eco-1 |
| Clock report | fail: skew 104.3 ps against 100 ps at SS, insertion 513.1 ps | eco-top-2, eco-1 |
| Clock-path slew | no script: no SDC limits clock-path slew | |

The top figures come from the second clock structure (record *Top clock
tree, second structure*), built by running the top's stage scripts from
the placement of place-top-3 on the lane views of eco-1, and the flat
figures from that top with the lane of eco-1. `make gds-top`
rebuilds the top from its floorplan with the same scripts.

The main open items, each with its figure in `signoff/pending`:

- Lane setup at SS misses by 10.6 ps on 8 endpoints of the requantizer
  (signoff-1). The lane's ECO in the clean-checkout run stopped on the
  router's pin access (DRT-1231) in every attempt.
- The top's supply stacks into the lanes draw M6 and M7 pads 1.6 um tall,
  which the kit's DRC does not allow, and the top's static drop is 4.66%
  and 5.11% against 2%. Both need the M8 straps over the lanes to be
  redrawn (record *Top power grid trials*).
- Flat setup misses by 54.8 ps on a scan input path into lane 0, and
  flat skew is 104.3 ps, set by the register files' 60 ps advance.
- The sign-off's `rtl` check paired 125 lane registers wrongly, because
  synthesis widened register arrays. Synthesis now maps the arrays to
  flip-flops first; the lane's sign-off has not yet run on it.
- Clock slew at TT in the lane (68.7 ps against 60 ps) and at the top's
  ring reset synchronizer (200 ps), data slew on four lane pins and two
  top pins.

## RTL freeze

The RTL is frozen at commit 1508d8a, which added the lane status bits of
design review items C4 and C7 and one reset register a lane at the top.
Later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

The tools are those installed on the build machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13,
KLayout's Python module, Python 3.11 with pytest, jq, the ORFS ASAP7
platform under `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off and is needed for `make test` and `make signoff`.

| Command | What it does |
|---|---|
| `make test` | The test command: model tests, the function checks of both levels (bench, coverage, mutants), the lane flow through placement with its floorplan and flow checks, the early sign-off runs, the GDS writer's fault test and the four-state check |
| `make signoff` | Both levels from an empty build folder to GDS, the `signoff` command on each, flat timing, the clock report, the partition checks, scan shift at both levels and the four-state check |
| `make gds-lane views-lane-final` | The lane to GDS, with its abstract, Liberty per corner, netlist and SPEF in `build/flow/cmp_lane/views` |
| `make gds-top` | The top to GDS, on the lane's views and GDS |
| `make flat-timing clock-report partition-checks` | The project's own checks on the final databases |
| `make help` | Every target |

Build products go to `build/`, and every stage is redone when the content
of its inputs changes. Detailed routing runs with 8 threads and the other
stages with 4, and a stage repeats exactly at those counts.

## Hand-off views

| View | File |
|---|---|
| GDS | `build/flow/waxwing_cmp/6_final.gds`, `build/flow/cmp_lane/6_final.gds` |
| Lane abstract | `build/flow/cmp_lane/views/cmp_lane.lef` |
| Lane Liberty | `build/flow/cmp_lane/views/cmp_lane_{ss,tt,ff}.lib` |
| Netlists | `build/flow/*/6_final.v` |
| SPEF | `build/flow/*/6_final.spef` |
| SDC | `constraints/` by level and mode, and `build/flow/*/6_final.sdc` |
| Lane budgets | `doc/budgets.rst` and the `[[timing.port]]` tables of `signoff/cmp_lane.toml` |
| Clock report | `make clock-report`, in `build/flow/checks/` |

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
| `flow/` | The Tcl flow library, the stage scripts of each level and the GDS writer |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `runs/` | The run table and the records of the runs |
