# napoli

napoli is the motion vector and warp candidate list builder of an AV2 decoder
core. For each block header from the entropy parser it scans the above and
left neighbours, adds a temporal candidate from the projected motion field,
merges, prunes and ranks the candidates, fills the list from a per-reference
MV bank, and builds up to four warp candidates, one of them fitted by least
squares. Each list leaves as two 512-bit beats to the parser and to inter
prediction, and the parser's answer updates the line buffers and banks. It is
a flat ASAP7 block at 850 MHz with 19 SRAM macros.

<img src="doc/napoli_layout.png" width="300" alt="placed layout of napoli">

The picture is the routed layout of run R1 (macro columns in green, parser
ports on the west edge, the clock in the southeast corner).

**Status: not signed off.** The design passes the bench, mutants and
coverage, and has been placed, clock-tree built, routed and streamed to GDS.
A sign-off subset ran on the routed layout before its last ECO round; the
whole sign-off has not run yet. RTL freeze is not declared.

## Targets and measured results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| list interval, 8x8 blocks with warp | at most 16 cycles | 16.00 | bench `workload`, B1, b8eefb6 | met |
| list interval, 16x16 blocks (eight fit samples) | none | 16.85 | bench `workload`, B1, b8eefb6 | measured |
| bench runs | all pass | 12 of 12 | B2, 32805a8 | met |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 (seed 1); seeds 2 and 3 pass | M1, M2, b8eefb6 and the bench of 32805a8 | met; survivors listed in runs/ |
| coverage, lines and branches | 90% | 100% lines, 99.1% branches | M2, bench of 32805a8 | met |
| placed WNS at SS (scan, gates, derates, uncertainty) | within 59 ps of 1.176 ns | -9.1 ps | P1, fbf34a4 | met |
| placed instances | about 50,000 | 87,834 standard cells, 6,935 taps | P1, fbf34a4 | over, see below |
| SLVT share | at most 28% | 4.5% placed | P1, fbf34a4 | met at placement |
| starting utilisation | 52% | 52.1% | P1, fbf34a4 | met |
| aspect ratio, north-south | 1.6 | 1.600 | P1, fbf34a4 | met |
| structure and crossings | sign-off | pass | S1 (placed netlist), 64f2756 | met at placement |
| setup slack, func and shift, SS/TT/FF with OCV | not negative | +44.6 ps (func SS) | L1 on the layout before the ECO round, 780538c | met there |
| hold slack, func and shift, SS/TT/FF | not negative | +9.4 ps (FF) | L1, 780538c | met there |
| routed timing after the ECO round (flow's extraction) | not negative | SS setup +34.2, SS hold +29.4, FF hold +9.9 ps | R1, 780538c | not yet seen by sign-off |
| clock insertion delay at SS | 350 ps | 281 ps | L1, 780538c | met |
| clock skew at SS | 80 ps | 55 ps | L1, 780538c | met |
| slew, capacitance, fanout | sign-off | 12 pins over slew (hold cells) | L1, 780538c | open; the ECO round of R1 resized 16, not re-checked |
| placement, grid, routing, macros, clocks | sign-off | pass | L1, 780538c | met there |
| static IR drop | 3% per rail | not run | | open |
| DRC, LVS, power, gate simulation, equivalence of the final netlist | sign-off | not run | | open |
| gate simulation (placed netlist) | sign-off | failed: bench judged outputs before reset | S2, 64f2756 | bench fixed in 32805a8, not re-run |
| revision B (ECO) | sign-off | not built | | open |

The runs are listed in [runs/](runs/README.rst). Placed instances are twice
the plan's estimate: the trial synthesis gave 75,731 standard cells with
2 warp lanes and 76,752 with 3, and about 13,300 flops against the plan's
8,200. `WARP_LANES` is 2, the count nearest the plan. Every open item stands
in [signoff/pending](signoff/pending) with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `napoli` |
| `tb/` | reference model, stimulus and the self-checking testbench; `tb/models/` has the macro models |
| `tests/` | own check benches (reset, scan shift) and their bad inputs in `tests/cases/` |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and the Tcl hooks |
| `scripts/` | own checks of the floorplan, SLVT share, utilisation and scan chains |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | plan, interface specification, integration notes, review table |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform in `$FLOW_HOME`, and the four tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/napoli.toml --only lock,design,bench,mutants` |
| `make synth` | synthesis, with `WARP_LANES` from make (default 2) |
| `make place` | floorplan and placement, with the placed DEF, timing by unit and congestion |
| `make layout` | clock tree, routing, ECO round, final DEF, GDS, netlist and picture |
| `make signoff` | the layout, the whole sign-off and the own checks on the final netlist |
| `make ci-flow` | placement, equivalence of the placed netlist with the RTL, early sign-off, floorplan check |
| `make check-reset`, `check-scan`, `check-vt`, `check-util` | own checks; each has a `-fails` target that shows it failing on a bad input |

`.ci/run` installs what it uses and runs `make test` and `make ci-flow`.
