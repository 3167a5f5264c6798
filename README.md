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

Release 1.0 is commit 0b995d1. It is **not signed off**, because one
target of the specification is missed: the lane's utilization is 52.15%
against 52%, and four attempts have not closed it. One `make signoff`
from a clean clone of that commit with an empty build folder (the release
1.0 run, record *Release runs*) ends with **SIGNOFF PASS** for the lane
`cmp_lane` (signoff-5) and for the strip `waxwing_cmp` (signoff-top-9).
Flat timing passes at SS and FF in both modes, the flat clock skew is
97.4 ps against 100 ps, scan shift passes at both levels, the four-state
check and the hand-off views pass, and the partition checks fail only on
the lane's utilization. Later commits add only the lane pin slack
report, documents and records.
The RTL is frozen at commit 1508d8a.

The sign-off is the installed `signoff` command, a tool that this project
needs (see *Using the repository*). The one miss is listed below and in
`signoff/pending`.

![Routed top, M6 and M7](runs/top_final.png)

The routed strip (release 1.0 run, rel2-top on rel2-lane): 696.4 x 146.9
um, lanes 0 to 3 from west to east with the register files of the top
region in the middle. The outer lanes' buses cross the inner lanes on M6
(orange), and M7 carries the grid's straps off the lanes. `make
picture-top` draws it from the final DEF. The routed lane is pictured in
the floorplan document (*Waxwing-CMP floorplan*).

## Targets and results

Figures come from the runs named in the table (*Runs*, in runs/), all of
them from the release 1.0 run: rel2-lane and its sign-off signoff-5,
whose databases are identical to those of eco-4 and signoff-3, and
rel2-top and its sign-off signoff-top-9. The flat figures come from the
own checks of that run. Paths through the SRAMs rest on their
typical-only model, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | lane +3.8 ps; top +18.6 ps; flat +3.8 ps | signoff-5, signoff-top-9, rel2-top |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | lane +0.6 ps; top +8.4 ps; flat +1.9 ps (func), +3.5 ps (shift) | signoff-5, signoff-top-9, rel2-top |
| Input stalls in the workload | 0 | 0 | bench `workload` |
| Pixels per cycle, four lanes | >= 31.6 | 32.00 | bench `workload` |
| Skew, flat, SRAM pins included | <= 100 ps | 97.4 ps at SS; lane alone 70.5 ps | rel2-top, signoff-5 |
| Insertion delay | <= 595 ps | 545.8 ps at SS at a lane 3 SRAM clock pin | rel2-top |
| Clock slew at TT | <= 60 ps | lane 43.8 ps; top 18.5 ps (the top's own clock pins, lanes as views) | signoff-5, signoff-top-9 |
| Partition utilization | 52% | lane 52.15% (every instance but fillers over the core) | rel2-lane |
| Channels between partitions | <= 10 um | 8.208 um between lanes 0 and 1 and between lanes 2 and 3 | rel2-top |
| Strip shape | about 5:1 | 696.384 x 146.88 um (102,285 um2), 4.7:1 | rel2-top |
| Lane die (goal 19,000 um2) | | 137.376 x 138.24 um (18,991 um2) | rel2-lane |
| Cells | 26,000 a lane, 11,000 top | lane 54,306 in synthesis, 55,800 placed; top 7,846 in synthesis, 12,306 placed | signoff-5, signoff-top-9 |
| SLVT share | <= 25% of cells | 0% (no SLVT cell is used) | rel2-lane, rel2-top |
| Hold buffers | < 10% of cell area | lane 3.51% (3,902 buffers); top 7.80% (1,499 buffers) | rel2-lane, rel2-top |
| Static IR drop | 1% lane, 2% top | lane 0.86%; top 1.67% | signoff-5, signoff-top-9 |
| Power on the workload | | 41.5 mW a lane; 318.4 mW for the strip | signoff-5, signoff-top-9 |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | signoff-5, `make test` |
| Mutants caught | 26 of 30, 14 of 20 | lane 29/30 and 20/20; top 30/30 and 19/20 | signoff-5, signoff-top-9 |
| DRC, LVS | clean | clean at both levels (the top's deck on 210 of 1,050 windows) | signoff-5, signoff-top-9 |
| Lane pin slew and load, in the top | views' limits | every lane pin within its limit | signoff-top-9, rel2-top |

## Own checks and the open item

The own checks ran as steps of the release 1.0 run's `make signoff`, on
its final databases.

| Check | Result | Run |
|---|---|---|
| Scan shift, lane (final netlist) | pass: 9,272 scan flops in 4 chains | rel2-lane |
| Scan shift, top (final netlist, stand-in lanes) | pass: chain 16 of 2,331 flops, chains 0 to 15 through the lane pins | rel2-top |
| Four-state simulation (Icarus) | pass: no control output unknown after reset | RTL |
| Hand-off views | pass: every view present, lane pins match the netlist | rel2-top, rel2-lane |
| Clock report | pass: flat skew 97.4 ps, insertion 545.8 ps at SS; taps 225.8 to 230.6 ps (record *Clock report of release 1.0*) | rel2-top, rel2-lane |
| Flat timing | pass: func SS setup +3.8 ps, func FF hold +1.9 ps, shift FF hold +3.5 ps; slew behind every lane input within the lane's own figure, every lane output within 5 fF | rel2-top, rel2-lane |
| Partition checks | fail: lane utilization 52.15% against 52%; top hold buffers 7.80% pass | rel2-lane, rel2-top |
| Clock-path slew | no script: no SDC limits clock-path slew; the flow holds the lane's tree to 60 ps and reports it at SS, TT and FF | |

The open item stands in `signoff/pending` with its figure, and its
attempts are recorded in *Lane closure runs*:

- The lane's utilization, 52.15% against 52%. A core one grid step wider
  (eco-4) was taken back by more hold buffers, SRAM clock feeds above the
  leaves saved 26 um2 at global route (grt-9) but were not taken through
  routing, a trial that allows the hold
  cell `HB1xp67` ended at 51.65% after its ECO (eco-6) but with setup
  -12.6 ps at SS, so it is not in the flow, and HB4xp67 in the clock
  stage made the lane larger (cts-10). The outline goal of 19,000 um2
  leaves no further grid step.

Since release 1.0 the lane's clock stage orders the scan chains again on
the built tree, before its first hold repair (record *Scan order on the
clock tree*), and takes out a delay buffer of the tree builder that
twelve of the sixteen active-table gates passed and the other four did
not. A first release 1.1 attempt on that flow (commit 4f8f810, run
rel3-lane, record *Release runs*) reproduced the trials to global route
and ended the lane's ECO at 9,432 um2, 51.1% of the core, with hold +4.4
ps at FF but setup -15.8 ps at SS: the ECO's route of every net from its
guides read its repaired paths 31 ps worse than its repair did. Its views
session then stopped on a port path (-2.1 ps at SS from `rst_n`).

A swap stage now takes those misses after the ECO, by swapping logic
cells on the failing paths from RVT to LVT in place, which changes no
wire. On rel3-lane's ECO (run swap-2) setup became +2.1 ps at SS with
hold +4.4 ps at FF, and the views passed. Its sign-off (signoff-7) passes
setup and hold but fails the routing check on one short at an SRAM pin
that both routing stages left (net9460 at the east edge of
`u_store.g_side[0].u_ram0`); the route stage now blocks M5 over a strip
inside each SRAM's pin edge, which has not yet been taken through an ECO
and sign-off. The top, built on that lane in the same trial (run
eco-top-9), misses setup on the path from the top's `scan_in[2]` to lane
0 (-27.8 ps after its ECO; -22.0 ps at the tap balance against +64.5 ps
on release 1.0), and its own checks read flat FF hold -5.5 ps into the
top's FIFO registers from lane 2 and a flat skew of 108.3 ps against 100
ps. So release 1.0 stands, and each of these misses is in
`signoff/pending`.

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
| `make lane-pin-slack` | A report for the budgets document: the worst flat slack through each lane pin group, setup at SS and hold at FF (a step of `make signoff`) |
| `make hold-report-lane STAGE=6_grt` | The hold buffers of a lane stage by the pin they end on and by the clock groups of their paths, for the run records |
| `make help` | Every target |

Build products go to `build/`, and every stage is redone when the content
of its inputs changes. The lane's detailed route and ECO run with 14
threads, since nothing runs beside them. The top's detailed route, tap
balance and ECO run with 10 beside the lane's sign-off, the top's sign-off
with 8 beside the own checks, and every other stage with 4. The Makefile
pins these counts, so a command line cannot change them, and a stage
repeats exactly at its count. Each stage's wall time is added to
`build/flow/stage_times.txt`.

Release 1.0 is rebuilt by `make signoff` in a clean clone of commit
0b995d1 with an empty build folder. Its Makefile pins 8 threads for the
routing stages of both levels, and at that count the run reproduces the
release 1.0 databases (record *Release runs*).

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
