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

The design is **not signed off**. `make signoff` has run from a clean
checkout at both levels (record *Sign-off from a clean checkout*, runs
eco-3 to eco-top-3). The lane's sign-off ends in SIGNOFF OPEN with 24
checks passed (signoff-2). It misses setup at SS by 2.6 ps on 7 endpoints,
slew on one clock-gate pin by 7.6 ps, and the clock slew limit at TT on
22 clock pins. The top's sign-off ends in SIGNOFF OPEN with 27 checks
passed, DRC, LVS, timing in every mode and corner and the clock checks
among them (signoff-top-4). Its static drop is 2.48% on VDD and 2.33% on
VSS against 2%, and it stays open while the lane is. Flat timing misses setup at SS by 12.3 ps on a scan input
path into lane 0, flat skew is 115.8 ps against 100 ps, and the lane's
utilization is 52.03% against 52%. The misses are listed below and in
`signoff/pending`. The RTL is frozen at commit 1508d8a.

![Routed lane, M4 and M5](runs/lane_final.png)

The routed lane (run eco-1): 136.9 x 138.2 um, the four plane-store SRAMs
as two facing pairs in the middle, M4 wires in blue and M5 in green.

![Routed top, M6 and M7](runs/top_final.png)

The routed strip (run eco-top-3): 694.7 x 146.9 um, lanes 0 to 3 from west
to east with the register files of the top region in the middle. The
outer lanes' buses cross the inner lanes on M6 (orange), and M7 carries
the grid's straps off the lanes.

## Targets and results

Figures come from the runs named in the table
(*Runs*, in runs/). Paths through the SRAMs rest on their typical-only
model, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | lane -2.6 ps (7 endpoints into the requantizer); top +3.6 ps, output budgets met; flat -12.3 ps at a lane 0 scan input pin | signoff-2, signoff-top-4, eco-top-3 |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | lane +5.3 ps; top +7.6 ps; flat +5.3 ps | signoff-2, signoff-top-4, eco-top-3 |
| Input stalls in the workload | 0 | 0 | bench `workload` |
| Pixels per cycle, four lanes | >= 31.6 | 32.00 | bench `workload` |
| Skew, flat, SRAM pins included | <= 100 ps | 115.8 ps at SS, from the top's register files (380.6 ps) to lane 2's SRAMs (496.4 ps); lane alone 46.4 ps | eco-top-3, signoff-2 |
| Insertion delay | <= 595 ps | 496.4 ps at SS at a lane SRAM clock pin (taps 204.3 to 224.4 ps) | eco-top-3 |
| Partition utilization | 52% | lane 52.03% (cells, taps and SRAMs over the core) | eco-3 |
| Channels between partitions | <= 10 um | 8.208 um between lanes 0 and 1 and between lanes 2 and 3 | eco-top-3 |
| Strip shape | about 5:1 | 694.656 x 146.88 um (102,031 um2), 4.7:1 | eco-top-3 |
| Lane die at 52% utilization | | 136.944 x 138.24 um (18,931 um2) | eco-3 |
| Cells | 26,000 a lane, 11,000 top | lane 55,128 placed (46,618 logic cells as the sign-off counts them, against 52,000 planned and 78,000 at most); top 7,846 in synthesis, 12,077 placed | signoff-2, signoff-top-4 |
| SLVT share | <= 25% of cells | 0% (no SLVT cell is used) | eco-3, eco-top-3 |
| Hold buffers | < 10% of cell area | lane 3.03% (3,342 buffers); top 8.51% (2,010 buffers) | eco-3, eco-top-3 |
| Static IR drop | 1% lane, 2% top | lane 0.69%; top 2.48% VDD, 2.33% VSS | signoff-2, signoff-top-4 |
| Power on the workload | | 41.5 mW a lane; 318.2 mW for the strip | signoff-2, signoff-top-4 |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | `make test` |
| Mutants caught | 26 of 30, 14 of 20 | lane 29/30 and 20/20; top passes with one survivor in control logic, as in signoff-top-2 (30/30, 19/20) | signoff-2, signoff-top-4 |
| DRC, LVS | clean | clean at both levels | signoff-2, signoff-top-4 |

## Own checks and open items

| Check | Result | Run |
|---|---|---|
| Scan shift, lane (final netlist) | pass: chains of 2,830, 2,830, 2,830 and 782 flops | eco-3 |
| Scan shift, top (final netlist, stand-in lanes) | pass: chain 16 of 2,331 flops, chains 0 to 15 through the lane pins | eco-top-3 |
| Four-state simulation (Icarus) | pass: no control output unknown after reset | `make signoff` |
| Partition checks | fail: lane utilization 52.03% against 52%; hold buffers (lane 3.03%, top 8.51%), channels and SLVT pass | eco-3, eco-top-3 |
| Flat timing | fail: func SS setup -12.3 ps (TNS -23.6 ps) at `u_lane0/u_coder.buffer_word[740]/SI`; func FF hold +5.3 ps; shift passes at SS and FF. The sessions read one SPEF stitched at the lane pins | eco-top-3, eco-3 |
| Clock report | fail: skew 115.8 ps against 100 ps at SS, insertion 496.4 ps | eco-top-3, eco-3 |
| Clock-path slew | no script: no SDC limits clock-path slew | |

All figures come from one `make signoff` in a fresh clone (record
*Sign-off from a clean checkout*). The make run itself ended with failed
steps, because both sign-off runs first read pending rows for checks that
now pass (the lane's `rtl`, the top's `slack`, `clocks`, `electrical`
and `drc`). The rows were removed and each level's sign-off was run again
on the same build.

The main open items, each with its figure in `signoff/pending`:

- The lane's timing view is written with an ideal input slew and has no
  slew limit on its pins, so the top leaves long nets into the lanes
  slow. Flat timing sees 12.3 ps of setup lost on `scan_in[1]` into
  lane 0. A flat slew report on the previous top (eco-top-2) read 137
  lane input cells over 320 ps, up to 988 ps, which no sign-off check at
  either level reads.
- Flat skew is 115.8 ps. The lane taps read 204.3 to 224.4 ps on the
  stitched SPEF, where the tap balance had read them equal on the top's
  own parasitics, and the register files stand 60 ps ahead.
- Static drop at the top, 2.48% and 2.33%, at the register files' clock
  buffers in the top region (record *Top power grid trials*).
- Lane setup at SS (-2.6 ps), one clock-gate pin's slew, clock slew at TT
  on 22 lane clock pins (the flow loads only SS and FF), and the lane's
  utilization at 52.03%.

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
of its inputs changes. Detailed routing runs with 8 threads (`ROUTE_THREADS`)
and the other stages with 4, and a stage repeats exactly at those counts.
The clean-checkout run used 10 threads for the top's detailed routes.

## Hand-off views

`make handoff` copies the views that chip integration receives from the
final databases into `build/flow/handoff/` and checks them, and `make
signoff` builds the set as one of its steps. Every file must exist and be
non-empty. The lane abstract and each lane Liberty file must carry exactly
the ports of the lane's final netlist, bus bits expanded, with the same
directions. The abstract must also have VDD with USE POWER, VSS with USE
GROUND and obstructions on M1 to M5. The check prints one line a view and
ends on PASS or FAIL, and `make test-handoff` shows it failing on planted
faults in `tests/cases/`.

| View | File in `build/flow/handoff/` | Built by |
|---|---|---|
| Strip GDS, lanes merged in | `waxwing_cmp.gds` | `make gds-top` |
| Lane GDS | `cmp_lane.gds` | `make gds-lane` |
| Lane abstract | `cmp_lane.lef` | `make views-lane-final` |
| Lane Liberty at SS, TT and FF | `cmp_lane_ss.lib`, `cmp_lane_tt.lib`, `cmp_lane_ff.lib` | `make views-lane-final` |
| Final netlists | `waxwing_cmp.v`, `cmp_lane.v` | `make final-top`, `make final-lane` |
| SPEF at SS and FF | `waxwing_cmp_ss.spef`, `waxwing_cmp_ff.spef`, `cmp_lane_ss.spef`, `cmp_lane_ff.spef` | `make final-top`, `make final-lane` |
| SDC by mode | `waxwing_cmp_func.sdc`, `waxwing_cmp_shift.sdc`, `cmp_lane_func.sdc`, `cmp_lane_shift.sdc` | copied from `constraints/` |
| Lane budgets | not copied: `doc/budgets.rst` and the `[[timing.port]]` tables of `signoff/cmp_lane.toml` | |
| Clock report | not copied: `build/flow/checks/clock_report.{ss,ff}.log` | `make clock-report` |

Notes for the receiving team:

- ASAP7 has one set of RC rules, so the SS and FF SPEF of a level are
  copies of the same extraction.
- The Liberty files are OpenSTA timing models. They list VDD and VSS as
  plain input pins, not as `pg_pin` groups, and the check names them in
  its line for each file.
- The SDC files read the `signoff` command's SDC procedures
  (`source /opt/signoff/sdc.tcl`), so they load only where that command
  is installed.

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
