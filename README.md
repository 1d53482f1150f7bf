# napoli

<img src="doc/napoli_floorplan.png" alt="floorplan of napoli, layout L7 of the release 1.6 candidate, with the spare cells">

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

The picture is the floorplan of layout L7 (850 MHz grade, SG1), drawn from its
final DEF without the wiring by `make doc-floorplan`. Both grades share this
die of 184.334 x 292.342 um, its macro columns, grid and pins. The grey shade
is the standard-cell density, the hatched boxes are placement blockages (the
one west of the MV bank is the half-density room), and the spare cells are
marked. The parser's ports take 777 pins on the west edge, and `clk` enters
at the southeast corner. The [routed layout](doc/napoli_layout.png) is made
by `make doc-picture`, and the 950 MHz grade's routed layout is
[doc/napoli_950_layout.png](doc/napoli_950_layout.png).

## Releases

**Release 1.5 (a4c4d00) is the last release.** Main holds the release
1.6 candidate, which mends three faults: the fitted warp model's
translation is the least-squares motion at the anchor, no ready port
accepts a transfer while its domain is in reset, and the own clock check
judges the insertion bound with OCV (late arrivals at SS with the block's
derates). Records: [runs/faults_1.6.rst](runs/faults_1.6.rst) and
[runs/release.rst](runs/release.rst).

The candidate's release run REL8 (`make signoff SIGNOFF_FLAGS=--record`
from a clean clone of e96b36f) stopped after revision A's sign-offs, on two
faults of the flow that 957433e mends: the 850 MHz grade sized its die from
the larger netlist (54,500 um2 against at most 54,140) and the faults
group's `clock_bounds` entry could not tell the clean copy from the fault
while the trees miss 350 ps. No release run of the mended flow has been
made. The four layouts of the mended flow were signed off one
configuration at a time (SG1 to SG4 below), not by `make signoff` from a
clean clone, so release 1.6 is not released. The repository holds no tags.

## Targets and measured results

Revision B adds the codec draft's MV bank rule to revision A by a
metal-only ECO on revision A's routed database, in both grades. The
850 MHz grade's layouts are L7 and RB10 (seed 2 of global placement, made
by bf81e64's flow; its sign-offs SG1 and SG4), and the 950 MHz grade's are
L8 and RB11 (seed 1; L8 is REL8's layout, byte for byte that of a4e6045's
draw, and its sign-off REL8 with the faults group again in SG2; RB11's is
SG3). Every figure names its run.

| Target | Limit | 850 A (L7) | 850 B (RB10) | 950 A (L8) | 950 B (RB11) | State |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | OPEN, 28 passed, faults 10 of 10 (placed-instance goal pending; SG1) | FAIL, 27 passed: slack and rtl (SG4); faults 13 of 13 | FAIL in REL8 on the faults group alone (28 passed); faults 10 of 10 in SG2 | FAIL, 25 passed: gatesim, rtl, and power, IR and goals, which need the gate simulation's activity (SG3); faults 13 of 13 | open: no configuration has SIGNOFF PASS in one run |
| setup slack at SS, func and shift (5% derates, 35 ps) | not negative | +32.3 ps (SG1) | **−157.9 ps** (SG4): the bank loop, `u_motion_update.answer` to `u_mv_bank.pointer`, 255 endpoints | +28.4 ps (REL8) | not judged | 850 B missed; others met |
| hold slack at SS/TT/FF (8 ps) | not negative | +12.5 ps (FF, SG1) | +12.5 ps (SG4) | +10.2 ps (REL8) | not judged | met where judged |
| own clock check: latest sink's late arrival at SS; skew with the same derates | 350 and 80 ps | 364.6 ps (341.6 midway); 71.7 ps | 366.2 ps; 71.8 ps | 350.2 ps (326.5 midway); 56.2 ps | 350.2 ps; 56.2 ps | open (pending rows) |
| own clock check on the other draws | 350 ps | seed 1 392.7 ps, seed 3 360.6 ps | | seed 2 357.2 ps, seed 3 not built (placement check) | | open (pending rows) |
| port registers from the mean clock arrival | 5% of the period | 28.4 ps (58.8, SG1) | 28.1 ps (SG4) | 14.1 ps (52.6, REL8) | not judged | met where judged |
| logic and clock power on the workload | 6.17 mW (850), 6.90 mW (950) | 6.082 mW (SG1) | 6.093 mW (SG4) | 6.654 mW (REL8) | not judged | met where judged |
| static IR drop | 3% per rail | 2.52% (SG1) | 2.52% (SG4) | 2.76% (REL8) | not judged | met where judged |
| revision B metal-only (frozen with `base_layers`, M8, M9): added, moved, resized, removed | 0 each; `eco_instances` at most 300 | | 0, 0, 0, 0; 2,293 nets rerouted; `eco_instances` 0 (SG4) | | not judged | 850 met |
| die area | at most 54,140 um2 | 53,889 um2 (release 1.4's outline) | the same | 53,889 um2 | the same | met |
| SLVT share (`scripts/vt_share.py` on the final DEF) | at most 28% | 9.9% | | 12.7% | | met |
| placed instances | 85,000/85,300 (850); none (950) | 91,246; 90,207 without spares (SG1) | the same | 91,829 (REL8) | the same | 850 open (pending); 950 measured |
| list interval; bench, mutants, coverage, gate simulation | 16 cycles; pass | 16.00 (8x8), 16.85 (16x16); pass (SG1) | pass (SG4; `make test-eco`) | 16.00; pass (REL8) | `make test-eco` pass | met where judged |
| fitted translation and readies in reset (locked bench) | every run passes | 12 of 12 | revision B's bench: pass (`make test-eco`) | 12 of 12 | pass | met |
| equivalence of the final netlist with the RTL | equivalent | equivalent (SG1) | equivalent by sign-off's equiv (SG4); the register compare (rtl) fails on 260 registers behind the flag, which has no partner | equivalent (REL8) | not judged | 850 B open |
| DRC on drawn windows | no marker | 0 markers (SG1, seed 1) | 0 markers (SG4, seed 1) | 0 markers (REL8, seed 1) | not judged | met where judged |
| drop-in: die, pins, layers, shapes against the 850 MHz grade's LEF (`scripts/lef_dropin.py`) | equal; a moved pin must fail | | | equal, 1,011 pins; the moved copy fails ([runs/drop_in_SG1.txt](runs/drop_in_SG1.txt)) | | met |
| hand-off views' checks, own checks but the clock check, power-up check | pass | not run | not run | not run | not run | open (no release run) |

**Closed:** the three faults are mended in the RTL and in the own clock
check, each with a test that fails without the mend (the locked bench's
model and resets run; `make check-clock-fails`). L7 (850 MHz revision A) ends SIGNOFF OPEN on its placed-instance goal alone (SG1), and L8 (950 MHz revision A) passed every check, 28 of them in REL8 and the faults group in SG2, though in no single run. Both revisions are back in release 1.4's outline, and the 950 MHz grade's abstract is a drop-in for the 850 MHz grade's.

**Open:**
- No draw's tree meets 350 ps late: every kept layout, revision B and
  other draw stands in `signoff/pending` as a `clock_tree:` row with its
  figure. The late-branch step moved one branch on L7 and none on L8.
- No release run of the mended flow: the hand-off views and their checks,
  the power-up check, the own checks after sign-off (but the clock check)
  and the layer, spare and gate reports were not run on these layouts, and
  DRC covers only sign-off's draw of seed 1. The drop-in compare was run on
  the two abstracts alone.
- The 850 MHz grade's placed-instance goals stay pending rows, so the
  release bars (`--release`) cannot be applied.
- RB10 (850 MHz revision B) fails sign-off (SG4): setup at SS is −157.9
  ps on the bank loop, where revision B's compare sits, and the register
  compare finds 260 registers behind the ECO's flag, a spare flop with no
  partner in the RTL's names. The 850 MHz grade's flow leaves the bank loop
  no room for the compare (the 950 MHz grade's bank region and room are not
  set for it), and this draw's ECO rerouted 2,293 nets against 487 for
  release 1.4's RB8.
- RB11 (950 MHz revision B) fails sign-off (SG3): every gate-level run
  of its carried-back netlist mismatches (``context`` and ``mv_key``
  fields), and the register compare fails as RB10's does. The cause found:
  revision B's ECO (``flow/eco_bank_rule.tcl``) tapped the synchronizer's
  second stage as the flag's reset, which since a4e6045 resets no logic on
  ``clk`` (the logic takes the next register). The script now taps the logic
  stage; RB10's ECO made again with it still misses the bank loop by 163.4
  ps, and its register compare and RB11's ECO were not run again.

Known weaknesses: the tree's latency moves by up to 30 ps between draws
(the 850 MHz grade's draws span 360.6 to 392.7 ps late); of six draws on
a4e6045 and bf81e64's flows, one failed detailed routing (850 MHz, seed 3 of
a4e6045, one open beside the parser's ports), one the detailed placement
check (950 MHz, seed 3) and one revision B's ECO route (850 MHz, seed 3 of
bf81e64's outline); hold at FF has about 10 ps of margin; the macros have
typical views only; LVS traces pins and nets only; surviving mutants rest
on written arguments.

The runs are listed in [runs/](runs/README.rst). `WARP_LANES` is 2. No
script or patch of an earlier ECO or metal change became unused with these
layouts: the late-branch step and revision B's patches run in the flow.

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
| `make check-clock`, `check-clock-fails` | the own clock check: the latest sink's late arrival at SS against 350 ps and the timer's skew with the same derates against 80 ps, on the routed layout (revision B: `check-eco-clock`); a miss passes only under a `clock_tree:NAME` row of `signoff/pending` (`scripts/clock_verdict.py`); the `-fails` target sets a bound halfway between the midway and late figures, which must fail |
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
