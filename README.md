# napoli

<img src="doc/napoli_floorplan.png" alt="floorplan of napoli, layout L5 of release 1.4, with the spare cells">

napoli is the motion vector and warp candidate list builder of an AV2 decoder
core. For each block header from the entropy parser it scans the above and
left neighbours, adds a temporal candidate from the projected motion field,
merges, prunes and ranks the candidates, fills the list from a per-reference
MV bank, and builds up to four warp candidates, one of them fitted by least
squares. Each list leaves as two 512-bit beats to the parser and to inter
prediction, and the parser's answer updates the line buffers and banks. It is
a flat ASAP7 block with 19 SRAM macros in two speed grades from one RTL:
850 MHz (1.176 ns) and 950 MHz (1.052 ns), each in a revision A and a
revision B.

The picture is the floorplan of layout L5 (850 MHz grade), drawn from its
final DEF without the wiring by `make doc-floorplan`. Both grades share this
die of 184.334 x 292.342 um, its macro columns, grid and pins. The grey shade
is the standard-cell density, the hatched boxes are placement blockages (the
one west of the MV bank is the half-density room), and the spare cells are
marked. The parser's ports take 777 pins on the west edge, and `clk` enters
at the southeast corner. The [routed layout](doc/napoli_layout.png) is made
by `make doc-picture`, and the 950 MHz grade's routed layout is
[doc/napoli_950_layout.png](doc/napoli_950_layout.png).

## Releases

**Release 1.5 is commit a4c4d00.** It adds the 950 MHz grade of both
revisions as a drop-in for release 1.4's outline, and leaves the 850 MHz
grade as release 1.4 released it (9b2dd46). Its release run REL7 is
`make signoff SIGNOFF_FLAGS=--record` from a clean clone of a4c4d00 with the
build folder empty (15:45 to 17:48), with no stop and no step done by hand.
It rebuilt all four layouts and ran every sign-off. L5's final DEF is
release 1.4's byte for byte, and L6's is REL6's. Records:
[runs/release.rst](runs/release.rst), [runs/speed_grade.rst](runs/speed_grade.rst),
excerpts in [runs/signoff/](runs/signoff/), DRC window lists and coverage in
[runs/drc/](runs/drc/README.rst). Releases 1.4 (9b2dd46) to 1.0 (32e21ac)
are listed in runs/release.rst. The repository holds no tags.

## Targets and measured results

Revision B adds the codec draft's MV bank rule to revision A by a
metal-only ECO on revision A's routed database, in both grades. Every figure
is from REL7 at a4c4d00 unless a row names another run. The 850 MHz
grade's layouts are L5 and RB8, and the 950 MHz grade's are L6 and RB9.

| Target | Limit | 850 A (L5) | 850 B (RB8) | 950 A (L6) | 950 B (RB9) | State |
|---|---|---|---|---|---|---|
| sign-off verdict in REL7 | SIGNOFF PASS | OPEN, 28 passed (placed-instance goal pending) | OPEN, 29 passed (same) | PASS, 29 passed, faults 10 of 10 | PASS, 30 passed, faults 13 of 13 | 950 closed; 850 open on its pending goal |
| setup slack at SS, func and shift (5% derates, 35 ps) | not negative | +32.4 ps | +32.5 ps | +24.5 ps | +24.5 ps | met |
| hold slack at SS/TT/FF (8 ps) | not negative | +10.8 ps (FF) | +10.8 ps | +10.4 ps (FF) | +10.4 ps | met |
| own clock check, three draws (seeds 1, 2, 3) | 350 and 80 ps each; kept at most 330 and 65 ps | 343.6/57.5, 335.9/62.5, 313.0/41.9 (kept) ps (REL5) | frozen tree | 329.1/51.2 (kept, REL7), 328.5/44.2, 345.7/58.3 ps (trial A9) | frozen tree | met |
| port registers from the mean clock arrival | 5% of the period | 19.9 ps (58.8) | 19.9 ps | 18.4 ps (52.6) | 18.2 ps | met |
| logic and clock power on the workload | 6.17 mW (850), 6.90 mW (950) | 5.631 mW | 5.637 mW | 6.648 mW | 6.658 mW | met |
| clock power; SLVT leakage | none | 2.190; 0.131 mW | 2.192 mW | 2.557; 0.175 mW (REL6) | 2.561 mW | measured |
| static IR drop | 3% per rail | 2.54% | 2.54% | 2.75% | 2.75% | met |
| revision B metal-only (frozen with `base_layers`, M8, M9): added, moved, resized, removed | 0 each; `eco_instances` at most 300 | | 0, 0, 0, 0; 487 nets | | 0, 0, 0, 0; 490 nets; 129 spares; `eco_instances` 0 | met |
| GDS layers in which B differs (`make gds-layers`) | metal and vias only | | M2 to M7, V1 to V6 | | M2 to M7, V1 to V6 | met |
| bank loop at SS on each draw (flow) | not negative | | +17.2 ps (kept draw) | | +17.0, +13.6, +20.3 ps on seeds 1 to 3 (trial A9) | met |
| drop-in: die, pins, layers, shapes against the 850 MHz grade's LEF (`make drop-in`) | equal; a moved pin must fail | | | equal, 1,011 pins; the moved copy fails | abstract equal to A's | met |
| die area | at most 54,140 um2 | 53,889 um2 | the same | 53,889 um2 (release 1.4's outline) | the same | met |
| utilisation at the floorplan | 52% within 1.5 points | 52.5% | | 52.2% | | met |
| SLVT share | at most 28% | 8.8% | | 13.0% | | met |
| placed instances, without spares | 85,000/85,300 (850); none (950) | 87,765; 86,749 | 87,765 | 91,304; 90,265 | 91,304 | 850 open (pending); 950 measured |
| list interval; bench, mutants, coverage, gate simulation | 16 cycles; pass | 16.00; pass | pass | 16.00; pass | pass | met |
| equivalence proofs (600 s budget) | equivalent | equivalent | equivalent, bad copy not | equivalent | equivalent, bad copy not | met |
| release-only faults | caught | planted in 1.4 (netlist unchanged) | | reset fault: 12 synthesised runs fail (REL6, same netlist) | bad copy not equivalent | met |
| DRC on drawn windows | no marker; every tile of B's spares drawn | 0 markers (seed 1) | 0 markers | 0 markers in 4 draws, 262 of 570 tiles | 0 markers in 7 draws (seed 1 and 15, 2, 5, 4, 9, 21); all 13 spare tiles, 315 of 570 tiles | met |
| hand-off views, own checks, power-up | pass | pass | pass | pass | pass | met |

**Closed:** the 950 MHz grade of both revisions is signed off (SIGNOFF
PASS) in release 1.4's outline, with revision B metal-only by sign-off's
frozen check and its bank loop not negative on all three draws. The tree
meets its bounds on all three draws: late branches are hung on earlier
nets before the ECO round (`flow/clock_branches.tcl`), which took seed 3
from 352.2 to 345.7 ps and left seeds 1 and 2 byte for byte as they were
(speed grade record, trials A6 to A9). All 13 tiles of revision B's spares
are drawn with no marker. One RTL serves both grades, unchanged since
release 1.4. The 850 MHz grade's layouts are release 1.4's.

**Open:**
- The 850 MHz grade's placed-instance goals stay pending rows, so its two
  configurations end SIGNOFF OPEN as in release 1.4, and the release bars
  (`--release`) were not applied.
- DRC covers a draw of the die, not all of it: revision A of the 950 MHz
  grade has 262 of 570 tiles in four draws. The ask of 90% of the tiles is
  withdrawn. Two of revision B's seeds were found by reading the window
  lists of started draws ([runs/drc/](runs/drc/README.rst)).

Known weaknesses: the tree's latency moves about 17 to 30 ps between
draws; hold at FF has about 10 ps of margin; the macros have typical views
only; LVS traces pins and nets only; 885 RTL compare points rest on random
cycles; surviving mutants rest on written arguments; the late-branch step
estimates a moved branch's arrival from its new net's driver and distance,
and on seed 3 the routed latest sinks of the eleven moved buffers came 7 ps
earlier to 19 ps later than estimated.

The runs are listed in [runs/](runs/README.rst). `WARP_LANES` is 2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `napoli` |
| `tb/` | reference model, stimulus and the self-checking testbench; `tb/models/` has the macro models |
| `tests/` | own check benches (reset, scan shift) and their bad inputs in `tests/cases/` |
| `constraints/` | one SDC per mode (`func`, `shift`) and the flow's own (`flow`); `constraints/g950/` holds the 950 MHz grade's, written by `make grade-files` |
| `flow/` | OpenROAD-flow-scripts settings and the Tcl hooks |
| `scripts/` | own checks of the floorplan, SLVT share, utilisation and scan chains, and the floorplan picture |
| `signoff/` | sign-off configurations of both grades (`napoli`, `napoli_eco`, `napoli_950`, `napoli_950_eco`; the 950 MHz ones written by `make grade-files`) and the specification's limits |
| `doc/` | plan, interface specification, integration notes, review table |
| `runs/` | table of runs and records of the runs that decided something; `runs/signoff/` holds sign-off excerpts, `runs/drc/` the DRC windows of each draw |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform in `$FLOW_HOME`, and the four tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make test` | the test command: the grade files' check (and its bad input), then `signoff run signoff/napoli.toml --only lock,design,bench,mutants,coverage` |
| `GRADE=950` | on any target below, the 950 MHz grade, built under `build/g950` |
| `make grade-files` | the 950 MHz grade's constraints, design file, sign-off configurations and faults, written from the 850 MHz grade's |
| `make synth` | synthesis, with `WARP_LANES` from make (default 2) |
| `make place` | floorplan and placement, with the placed DEF, timing by unit and congestion |
| `make layout` | clock tree, routing, ECO round, final DEF, GDS, netlist and picture |
| `make doc-picture` | the routed picture in `doc/` |
| `make doc-floorplan` | the floorplan picture in `doc/`, drawn from the final DEF |
| `make signoff` | the release run: both grades side by side (one sign-off run at a time), then the drop-in compare; for each grade, both revisions from a clean checkout, each to GDS, each whole sign-off (`SIGNOFF_FLAGS=--release` applies the release bars, which refuse pending rows; REL2 used `--record`), the own checks of both, the views, the power-up check, the layer report, the spare report and the gate report; every equivalence proof has a wall budget of 600 s |
| `make ci-flow` | placement, equivalence of the placed netlist with the RTL, early sign-off, floorplan check |
| `make eco-layout` | revision B as a metal-only ECO on spare cells of the routed layout, with the bank loop's timing before and after |
| `make gds-layers`, `spare-report` | the GDS layers in which the revisions differ (metal and vias asserted), and the spare cells by group with their places |
| `make drc-seeds`, `drc-draws`, `drc-windows`, `drc-coverage` | seeds chosen before drawing by predicted cover, DRC on them for each revision's final GDS, the tiles each draw took, and the coverage with the tiles never drawn (revision B against the tiles of the spares its ECO takes) |
| `make drop-in`, `drop-in-fails` | the 950 MHz grade's abstract against the 850 MHz grade's: size and every pin's name, direction, layer and shapes; a copy with one pin moved must fail |
| `make path-classes` | setup endpoints by class of path after placement, at global route and on the routed layout |
| `make gate-tree` | each clock gate of `clk` on the routed layout with its registers' box and latest arrival, and the latest sinks (`CLOCK_GATE_SINKS` lists the registers of matching gates) |
| `make size`, `hold-breakdown` | cells by unit and class, cells added after synthesis by step, and hold cells by path and by the corner and mode of least slack |
| `make power-sources` | sign-off's power sources from the M9 straps of the final DEF (`make signoff` checks the committed file) |
| `make eco-netlist` | revision B's synthesised netlist: revision A's with the ECO carried back from the final netlists |
| `make eco-equiv` | synthesis of the patched RTL (whose stages guide the proof), and equivalence of revision B's final netlist and of the carried-back netlist with the patched RTL; `make eco-equiv-fails` shows a bad copy failing |
| `make check-eco-flop`, `check-eco-scan` | own checks of revision B's new flop and scan chains; each has a `-fails` target |
| `make check-reset`, `check-scan`, `check-vt`, `check-util` | own checks; each has a `-fails` target that shows it failing on a bad input |
| `make check-powerup` | the bench's apb run on the RTL from 30 random power-up states (DR-24) |
| `make views` | the hand-off views of both revisions in `build/views/`, each checked to read ([doc/integration.rst](doc/integration.rst)); `make views-fails` shows the constraints check failing on a bad input |

Every whole sign-off also plants the deliberate faults listed in
`signoff/napoli.faults.toml` and `signoff/napoli_eco.faults.toml` (and the 950 MHz grade's copies), each in a
copy of the project and its build, and its faults group passes only if every
one is caught. Each bad input is derived from the current build, so the
faults follow a new floorplan: a mirrored MV bank macro, every cell made
SLVT, the upper half of the rows dropped, a cut scan chain, clock bounds no
tree meets, a missing port in the views' constraints, and the ECO patches
for revision B. Two slower faults are planted only under `--release`.

`.ci/run` installs what it uses and runs `make test` and `make ci-flow`.
