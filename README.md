# napoli

napoli is the motion vector and warp candidate list builder of an AV2 decoder
core. For each block header from the entropy parser it scans the above and
left neighbours, adds a temporal candidate from the projected motion field,
merges, prunes and ranks the candidates, fills the list from a per-reference
MV bank, and builds up to four warp candidates, one of them fitted by least
squares. Each list leaves as two 512-bit beats to the parser and to inter
prediction, and the parser's answer updates the line buffers and banks. It is
a flat ASAP7 block at 850 MHz with 19 SRAM macros.

<img src="doc/napoli_layout.png" width="300" alt="routed layout of napoli">

The picture is the routed layout of run R3 (macro columns in green, parser
ports on the west edge, the clock in the southeast corner), made by
`make doc-picture`.

**Status: SIGNOFF PASS in sign-off run F3** (`signoff run
signoff/napoli.toml`, whole, on the layout of 4f987b1 with the bench of
3be4768; excerpt in [runs/signoff/F3.txt](runs/signoff/F3.txt), worst paths
in [runs/signoff/F3_worst_paths.txt](runs/signoff/F3_worst_paths.txt)).
Two items of the project's own stay open in
[signoff/pending](signoff/pending): placed instances are nearly twice the
plan's estimate, and the clock tree is the tree builder's, not the plan's
trunk and H-tree. Revision B (the ECO) is built as layout RB2 and passes
the layout and timing groups of the sign-off
([runs/eco.rst](runs/eco.rst)). Its whole sign-off has not been run.

**RTL freeze** is declared at cbdd1d3. The RTL has
not changed since 37e9481. Its netlist (75,731 cells from synthesis, 13,328
flops) at 52% starting utilisation gives a core of 180.954 x 289.440 um with
its lower left corner at (2.16, 2.16) um, in a die of 185.313 x 293.909 um.
From here on an RTL change needs a reason from a report, a review or a
failing test.

## Targets and measured results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| list interval, 8x8 blocks with warp | at most 16 cycles | 16.00 | F3 (bench), 3be4768 | met |
| list interval, 16x16 blocks (eight fit samples) | none | 16.85 | F3 (bench), 3be4768 | measured |
| bench runs | all pass | 12 of 12 | F3, 3be4768 | met |
| gate simulation, synthesised and final netlist, four starts | all pass | 24 of 24 | F3, 4f987b1 | met |
| mutants | 26 of 30 and 14 of 20 | 93.3% of all, 100% in control logic (seed 1) | F3, 3be4768 | met; survivors listed in runs/ |
| coverage, lines and branches | 90% | 100% lines, 99.1% branches | F3, 3be4768 | met |
| equivalence: final netlist to synthesis, netlist to RTL | proof | pass (883 of 42,343 RTL compare points by 20,000 random cycles) | F3, 4f987b1 | met |
| setup slack, func and shift, SS/TT/FF | not negative | +35.0 ps (func SS) | F3, 4f987b1 | met |
| hold slack, func and shift, SS/TT/FF | not negative | +9.7 ps (FF) | F3, 4f987b1 | met |
| mean clock arrival at SS | none | 306 ps | F3, 4f987b1 | measured |
| clock skew at SS | 80 ps | 42 ps | F3, 4f987b1 | met |
| clock slew | 60 ps | 44.0 ps | F3, 4f987b1 | met |
| port registers from the mean clock arrival | 58.8 ps | 28 ps | F3, 4f987b1 | met |
| slew, capacitance, fanout | sign-off | pass | F3, 4f987b1 | met |
| static IR drop | 3% per rail | 2.49% (17.4 mV) | F3, 4f987b1 | met |
| power on the workload at 1.176 ns | none | 73.5 mW, of which macros 67.0 mW (an estimate) | F3, 4f987b1 | measured |
| DRC on the GDS | no violation | 0 in three draws of 114 of the 570 windows of 10 um (seeds 1, 2, 3; they may overlap) | F3 and D2, D3 on R3, 4f987b1 | met on the windows run |
| LVS (pins and nets traced, no device extraction in the kit) | sign-off | pass | F3, 4f987b1 | met |
| routing, placement, grid, macros, structure, crossings | sign-off | pass | F3, 4f987b1 | met |
| placed instances | about 50,000 | 94,076 | F3, 4f987b1 | over, see below |
| own clock check: insertion and skew at SS over every sink, SRAM clock pins included, extracted | 350 ps, 80 ps | 333.7 ps, 44.6 ps | own checks O3 on R3, 4f987b1 | met |
| SLVT share | at most 28% | 6.9% of 94,076 instances | O3 | met |
| own four-state reset check, RTL and final netlist | no unknown control output | pass | O3 | met |
| own scan shift through all 8 chains, final netlist | every bit | 96 of 96 bits a chain, 1,881 to 1,882 flops on chains 0 to 6, 157 on chain 7 | O3 | met |
| equivalence of the final netlist to the RTL (equivalence checker) | proof | equivalent | O3 | met |
| utilisation, cells and macros over the core | starting 52% | 52.1% at the floorplan, 54.9% routed | P1 fbf34a4, F3 | met |
| aspect ratio, north-south | 1.6 | 1.600 | F3, 4f987b1 | met |
| clock structure: trunk and H-tree | the plan's | not built; trials missed 350 ps | C1, C2 | open (DR-22) |
| revision B (ECO): instances added plus moved | at most 300 | 136 added, 0 moved, 0 resized | E3 on RB2, e3aa888 | met |
| revision B (ECO): layout and timing groups of the sign-off | pass | pass (setup +33.4 ps, hold +9.7 ps); whole sign-off not run | E3 on RB2, e3aa888 | open |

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
| `make test` | the test command: `signoff run signoff/napoli.toml --only lock,design,bench,mutants,coverage` |
| `make synth` | synthesis, with `WARP_LANES` from make (default 2) |
| `make place` | floorplan and placement, with the placed DEF, timing by unit and congestion |
| `make layout` | clock tree, routing, ECO round, final DEF, GDS, netlist and picture |
| `make doc-picture` | the routed picture in `doc/` |
| `make signoff` | the layout, the whole sign-off and the own checks on the final netlist |
| `make ci-flow` | placement, equivalence of the placed netlist with the RTL, early sign-off, floorplan check |
| `make eco-layout` | revision B as an ECO on the routed layout, with the bank loop's timing before and after |
| `make eco-equiv` | synthesis of the patched RTL and equivalence of revision B's final netlist with it |
| `make check-eco-flop`, `check-eco-scan` | own checks of revision B's new flop and scan chains; each has a `-fails` target |
| `make check-reset`, `check-scan`, `check-vt`, `check-util` | own checks; each has a `-fails` target that shows it failing on a bad input |

`.ci/run` installs what it uses and runs `make test` and `make ci-flow`.
