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

Release 1.1 is commit bf737eb, and it is **signed off**. The release
1.1 run (record *Release runs*) built the lane in a clean clone of commit
a3e075b with an empty build folder and then ran `make signoff` in the
same clone at commit bf737eb, whose changes touch only the top's flow
and the pending list, so it built no lane stage again. It ends with
**SIGNOFF PASS** for the lane `cmp_lane` (signoff-8, 28 checks) and for
the strip `waxwing_cmp` (signoff-top-11, 29 checks), and every own check
passes: flat timing at SS and FF in both modes, the flat clock skew
(76.7 ps against 100 ps), the lane's utilization (51.1% against 52%),
the hold buffer shares, scan shift at both levels, the four-state check
and the hand-off views. Later commits add only documents and records.
Release 1.0 (commit 0b995d1) missed the lane's utilization, 52.15%.
The RTL is frozen at commit 1508d8a.

The sign-off is the installed `signoff` command, a tool that this project
needs (see *Using the repository*). `signoff/pending` lists no open
item.

![Routed top, M6 and M7](runs/top_final.png)

The routed strip (release 1.1 run, rel4-top on rel4-lane): 696.4 x 146.9
um, lanes 0 to 3 from west to east with the register files of the top
region in the middle. The outer lanes' buses cross the inner lanes on M6
(orange), and M7 carries the grid's straps off the lanes. `make
picture-top` draws it from the final DEF. The routed lane is pictured in
the floorplan document (*Waxwing-CMP floorplan*).

## Targets and results

Figures come from the runs named in the table (*Runs*, in runs/), all of
them from the release 1.1 run: rel4-lane and its sign-off signoff-8, and
rel4-top and its sign-off signoff-top-11. The flat figures come from the
own checks of that run. Paths through the SRAMs rest on their
typical-only model, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | lane +2.6 ps; top +24.0 ps; flat +2.6 ps | signoff-8, signoff-top-11, rel4-top |
| Hold at FF, 8 ps uncertainty | WNS >= 0 | lane +7.3 ps; top +0.7 ps; flat +0.7 ps (func and shift) | signoff-8, signoff-top-11, rel4-top |
| Input stalls in the workload | 0 | 0 | bench `workload` |
| Pixels per cycle, four lanes | >= 31.6 | 32.00 | bench `workload` |
| Skew, flat, SRAM pins included | <= 100 ps | 76.7 ps at SS, 69.4 ps at FF; lane alone 56.5 ps | rel4-top, signoff-8 |
| Insertion delay | <= 595 ps | 542.0 ps at SS at a lane 3 SRAM clock pin | rel4-top |
| Clock slew at TT | <= 60 ps | lane 55.0 ps; top 17.8 ps (the top's own clock pins, lanes as views) | signoff-8, signoff-top-11 |
| Partition utilization | 52% | lane 51.1% (cells, taps and macros over the core) | rel4-lane |
| Channels between partitions | <= 10 um | 8.208 um between lanes 0 and 1 and between lanes 2 and 3 | rel4-top |
| Strip shape | about 5:1 | 696.384 x 146.88 um (102,285 um2), 4.7:1 | rel4-top |
| Lane die (goal 19,000 um2) | | 137.376 x 138.24 um (18,991 um2) | rel4-lane |
| Cells | 26,000 a lane, 11,000 top | lane 54,306 in synthesis, 53,166 placed; top 7,846 in synthesis, 11,896 placed | signoff-8, signoff-top-11 |
| SLVT share | <= 25% of cells | 0% (no SLVT cell is used) | rel4-lane, rel4-top |
| Hold buffers | < 10% of cell area | lane 1.20% (1,297 buffers); top 6.58% (1,247 buffers) | rel4-lane, rel4-top |
| Static IR drop | 1% lane, 2% top | lane 0.82%; top 1.66% | signoff-8, signoff-top-11 |
| Power on the workload | | 41.4 mW a lane; 317.8 mW for the strip | signoff-8, signoff-top-11 |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | signoff-8, signoff-top-11 |
| Mutants caught | 26 of 30, 14 of 20 | lane 29/30 and 20/20; top 30/30 and 19/20 | signoff-8, signoff-top-11 |
| DRC, LVS | clean | clean at both levels (the top's deck on 210 of 1,050 windows) | signoff-8, signoff-top-11 |
| Lane pin slew and load, in the top | views' limits | every lane pin within its limit (highest load 2.82 fF at FF on `u_lane2/out_data[63]`) | signoff-top-11 |

## Own checks

The own checks ran as steps of the release 1.1 run's `make signoff`, on
its final databases.

| Check | Result | Run |
|---|---|---|
| Scan shift, lane (final netlist) | pass: 9,272 scan flops in 4 chains | rel4-lane |
| Scan shift, top (final netlist, stand-in lanes) | pass: chain 16 of 2,331 flops, chains 0 to 15 through the lane pins | rel4-top |
| Four-state simulation (Icarus) | pass: no control output unknown after reset | RTL |
| Hand-off views | pass: every view present, lane pins match the netlist | rel4-top, rel4-lane |
| Clock report | pass: flat skew 76.7 ps, insertion 542.0 ps at SS; taps 234.0 to 243.2 ps (record *Clock report of release 1.1*) | rel4-top, rel4-lane |
| Flat timing | pass: func SS setup +2.6 ps, func and shift FF hold +0.7 ps; slew behind every lane input within the lane's own figure, every lane output within 5 fF | rel4-top, rel4-lane |
| Partition checks | pass: lane utilization 51.1% against 52%; hold buffers lane 1.20%, top 6.58% | rel4-lane, rel4-top |
| Clock-path slew | no script: no SDC limits clock-path slew; the flow builds the lane's tree to a 60 ps target and reports its worst pin at SS, TT and FF (73.2, 55.0 and 46.2 ps at `u_store.rd_data[127]/CLK` in rel4-lane), and the sign-off's clock slew at TT is in the table above | |

Weak points that stay: the top's flat hold is +0.7 ps at FF on a
register file's data input, the lane's setup +2.6 ps at SS, and the
lane's clock slew at TT 55.0 ps against 60 ps. The lane's timing views
give each output one arc, its late arrival, so the top's own reading of
hold on the lanes' outputs is optimistic by up to 15 ps at FF; the top's
flow derates those arcs early to 0.85 for its own repair, and flat
timing is the check of record (record *Release runs*, Top changes after
the first attempt). One control mutant of the top (106, in
`u_lane2.u_coder.rank`) survives the locked bench, 19 of 20 against the
limit of 14.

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

Release 1.1 is rebuilt by `make signoff` in a clean clone of commit
bf737eb or later with an empty build folder, which runs the lane's
stages and then the rest in one command; the release run made the same
stages in two commands (lane at a3e075b, the rest at bf737eb), and the
lane's inputs are the same in both commits. A whole run took about 4 h
26 min on this machine's 15 cores. Release 1.0 is rebuilt the same way
from commit 0b995d1, whose Makefile pins 8 threads for the routing
stages of both levels (record *Release runs*).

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
