# napoli

<img src="doc/napoli_floorplan.png" alt="floorplan of napoli, layout L5 of release 1.4, with the spare cells">

napoli is the motion vector and warp candidate list builder of an AV2 decoder
core. For each block header from the entropy parser it scans the above and
left neighbours, adds a temporal candidate from the projected motion field,
merges, prunes and ranks the candidates, fills the list from a per-reference
MV bank, and builds up to four warp candidates, one of them fitted by least
squares. Each list leaves as two 512-bit beats to the parser and to inter
prediction, and the parser's answer updates the line buffers and banks. It is
a flat ASAP7 block at 850 MHz with 19 SRAM macros.

The picture is the floorplan of layout L5 (release 1.4), drawn from its final
DEF without the wiring by `make doc-floorplan`. The die is 184.334 x 292.342
um. The five macro columns stand between the south and north bands, with the
scan channel between the two above-row motion columns and the warp channel
between the two above-row warp columns. The grey shade is the standard-cell
density in bins of 2.16 um, without fill, decap and tap cells, and the
hatched boxes are placement blockages; the one west of the MV bank is the
half-density room. The spare cells are marked: the bank pool (filled) beside
the MV bank's write register, beside its count and pointer registers (in
the warp channel on this draw) and in the room's bottom rows, and 28
regional groups (framed), one in each 40 um tile that holds logic. The
parser's ports take 777 pins on the west edge, and `clk` enters at the
southeast corner. The [routed layout](doc/napoli_layout.png) of the same
layout is made by `make doc-picture`.

## Releases

**Release 1.4 is commit 9b2dd46.** The clock gates whose registers spread
are split in the RTL by the unit or field that reads them (each left context
record and corner entry in two, the warp result by model), and the SRAM
leaves are tuned after the tree, so that the clock tree meets its bounds on
every draw of global placement. Revision B stays a metal-only ECO on the
spare cells of the new base, with its bank rule split between the write
register and the count and pointer registers, which the new placement put
150 um apart. Releases 1.3 (b69b44e), 1.2 (0b8f4fb), 1.1 (5185a44) and 1.0
(32e21ac) are listed with their runs in [runs/release.rst](runs/release.rst);
the repository holds no tags.

The release run REL5 is `make signoff SIGNOFF_FLAGS=--record` from a clean
clone of 9b2dd46 with the build folder empty (`--release` is barred by the
pending rows), 68 minutes from start to end with no stop and no step done by hand. It rebuilt revision A to GDS (L5), ran its whole sign-off and own checks, the ECO to revision B's GDS (RB8), revision B's whole sign-off and own checks, the equivalence proofs of both (27 to 35 s each, 600 s budget), the views, the power-up check, the layer report, the spare report and the gate report. Both sign-offs ended **SIGNOFF OPEN**, every check passing but the placed-instance goal in the pending list (28 checks passed for `napoli`, 29 for `napoli_eco`, faults 10 of 10 and 13 of 13), revision B judged metal-only by the frozen check. A first run at 272b489 (REL5A) stopped in
revision A's faults when the disk filled. Records:
[runs/release.rst](runs/release.rst), excerpts
[runs/signoff/REL5_napoli.txt](runs/signoff/REL5_napoli.txt) and
[runs/signoff/REL5_napoli_eco.txt](runs/signoff/REL5_napoli_eco.txt).

## Targets and measured results

Revision A is the design; revision B adds the codec draft's MV bank rule by
a metal-only ECO on revision A's routed database (`make eco-layout`).
Every figure is from REL5 at 9b2dd46 unless a row names another run; release
1.3 is REL4 at b69b44e (L4, RB7).

| Target | Limit | Revision A (L5) | Revision B (RB8) | Release 1.3 (A; B) | State |
|---|---|---|---|---|---|
| own clock check on the three draws of the release flow (seeds 1, 2, 3; insertion and skew at SS, routed) | 350 ps and 80 ps on each draw; the kept draw at most 330 ps and 65 ps | seed 1: 343.6, 57.5 ps; seed 2: 335.9, 62.5 ps (trial o); seed 3 (kept): 313.0, 41.9 ps | the same tree (frozen) | 352.7, 50.1 / 363.8, 60.9 / 339.5, 64.3 ps | met; [runs/clock_split.rst](runs/clock_split.rst) |
| revision B metal-only: cells added, moved, resized, removed (sign-off's frozen check with `base_layers`, no exception) | 0 each | | 0, 0, 0, 0; 487 nets rerouted | 0, 0, 0, 0; 289 nets | met |
| revision B: instances added plus moved (`eco_instances`) | at most 300 | | 0 | 0 | met |
| revision B: spares taken | none | | 124: XNOR2x2 59, OR5x1 14, AND2x2 13, BUFx6f 10, NOR2x1 6, OR2x2 5, BUFx2 4, NOR3x1 3, OR3x1 3, XOR2x2 2, NAND2x1 2, BUFx4f 1, OA21x2 1, SDFHx1 1 | 112 | measured |
| GDS layers in which the revisions differ (`make gds-layers`, a report) | metal and vias only | | M2 to M7 and V1 to V6 only | M2 to M7, V1 to V6 | met |
| spare cells: count, area | none | 890 cells and 126 ties, 118.4 um2: bank pool 372 cells and ties (44.1 um2), 28 regional groups of 20 cells and 3 ties (74.3 um2) | the same, less those taken | 746 and 115, 100.0 um2 | measured |
| placed instances (sign-off's `placed_cells`) | at most 85,000 (A), 85,300 (B); without spares no more than release 1.3 | 87,765, of which 1,016 spares and ties; 86,749 without them | 87,765 | 87,670; 86,809 without spares | open, pending ([signoff/pending](signoff/pending)); 86,749 is within release 1.3's 86,809 |
| logic and clock power on the workload (total less the macros' estimate) | at most 6.17 mW | 5.631 mW | 5.637 mW | 5.550 mW; 5.553 mW | met |
| power on the workload, total (estimate); macros | none | 72.609 mW; 66.978 mW | 72.616 mW | 72.522 mW | measured |
| clock tree and gates, registers, combinational logic | none | 2.190, 1.969, 1.472 mW | | 2.118, 1.961, 1.471 mW | measured; the split cost 0.072 mW of clock |
| die area, from 52% of the netlist as placed at 1.6:1 | at most 54,140 um2 | 53,889 um2 (184.334 x 292.342 um) | the same | 53,870 um2 | met |
| list interval, 8x8 blocks with warp | at most 16 cycles | 16.00 | 16.00 | 16.00 | met |
| list interval, 16x16 blocks (eight fit samples) | none | 16.85 | | 16.85 | measured |
| bench runs; gate simulation, synthesised and final netlist, four starts | all pass | 16 items; 24 of 24 | 16 items; 24 of 24 | the same | met |
| mutants; coverage, lines and branches | 26 of 30 and 14 of 20; 90% | 28 and 20 (93.3%, 100%); 100%, 99.1% | the same RTL checks | the same | met |
| equivalence: final netlist to synthesis, netlist to RTL (sign-off) | proof | pass | pass (against the carried-back netlist) | pass | met |
| equivalence of the final netlists with the RTL (equivalence checker, 600 s budget a job) | proof | equivalent, 27 s | final and carried-back netlists equivalent to the patched RTL, 28 s and 35 s; the bad copy not equivalent, 178 s | equivalent (REL4T) | met |
| setup slack, func and shift, SS/TT/FF | not negative | +32.4 ps (func SS) | +32.5 ps | +32.5 ps; +32.4 ps | met |
| hold slack, func and shift, SS/TT/FF | not negative | +10.8 ps (FF) | +10.8 ps (FF) | +12.2 ps | met |
| revision B: bank loop, worst setup into the MV bank at SS (flow) | not negative | | +17.2 ps | +45.0 ps | met |
| clock skew at SS, clock slew | 80 ps, 60 ps | 39.1 ps, 25.3 ps | 39.0 ps, 25.3 ps | 49.6 ps, 26.0 ps | met |
| port registers from the mean clock arrival | 58.8 ps | 19.9 ps | 19.9 ps | 24.2 ps | met |
| slew, capacitance, fanout; a buffer at each switching port | sign-off | pass | pass | pass | met |
| static IR drop | 3% per rail | 2.54% (17.8 mV) | 2.54% | 2.55% | met |
| LVS (pins and nets traced, no device extraction in the kit) | sign-off | pass | pass | pass | met |
| routing, placement, grid, macros, structure, crossings | sign-off | pass | pass; frozen against revision A with base_layers passes | pass | met |
| deliberate faults planted by the whole run | every one caught | 10 of 10 | 13 of 13 | 10 of 10, 13 of 13 | met |
| release-only faults, each planted by its own commands | caught | reset fault: the 12 synthesised-netlist runs fail, the named `synth/test=resets,seed=1,verilator+quiet` among them | bad equivalence copy: not equivalent (NOT-EQUIVALENT, exit 1) | reset entry named an item glob | met |
| DRC, drawn windows on the final GDS | no violation; 90% of A's tiles, every tile with a spare that B takes | 0 markers in 9 draws (REL5 seed 1, DA14 seeds 2 to 8 and 26); 325 of 570 tiles (57.0%) | 0 markers in 5 draws (REL5 seed 1, DB14 seeds 2, 6, 8, 23); all 16 tiles holding a spare that B takes | 48.1%; 4 of 13 tiles | B met; A open, 57.0% against 90% ([runs/drc/](runs/drc/coverage_a_1.4.txt)) |
| SLVT share; utilisation at the floorplan and routed | at most 28%; starting 52% | 8.8% of 87,765; 52.5%, 55.0% | | 7.7%; 52.4%, 55.0% | met |
| own reset check, own scan shift on 8 chains | pass | pass; 1,890 to 1,891 flops on chains 0 to 6 | pass; the flag a spare of revision A on its leaf and at its place in chain 2 | pass | met |
| hand-off views of both revisions, read back and checked | `make views` | built and checked for both revisions; models within 1.06 ps of the layout's port slack (limit 3 ps) | | 1.03 ps | met |
| own power-up check: the apb run from 30 random power-up states | all pass | 30 of 30 | | 30 of 30 | met |

**Closed:** the clock tree meets 350 ps and 80 ps on all three draws of the
release flow (343.6, 335.9 and 313.0 ps) and the kept draw is within 330 ps
and 65 ps (313.0 and 41.9 ps), after an RTL split of the gates that the gate
report named (plan, Clock and power; review DR-25); revision B is
metal-only by sign-off's frozen check on the new base, with 0 cells added,
moved, resized or removed and M2 to M7 and V1 to V6 alone different; one
clean `make signoff` from a clean clone (REL5); the reset fault's entry
names the gate-level item it fails, and both release-only faults were
planted by their own commands; revision B's repair buffers are mapped by
timing and reported (runs/eco.rst); the power goal and every target of
release 1.0 hold in both revisions, and revision A places fewer instances
without spares than release 1.3 (86,749 against 86,809). **Open:** the
placed-instance goals (87,765 against 85,000 and 85,300) in
[signoff/pending](signoff/pending); and DRC coverage of revision A, 57.0%
of the tiles against 90%. Sign-off draws a fifth of the windows and favours
those with logic: the 54 draws of releases 1.1 to 1.4 together reached 410
of the 570 tiles (71.9%), and the nine draws of release 1.4 were chosen from
the earlier window lists for the tiles they add. Every tile that holds a
spare taken by revision B was drawn, with no marker in any draw.

The runs are listed in [runs/](runs/README.rst): the metal-only ECO in
[runs/eco.rst](runs/eco.rst), the clock gate split and its trials in
[runs/clock_split.rst](runs/clock_split.rst), the margins between releases
1.1 and 1.2 in [runs/margins_1.1_to_1.2.rst](runs/margins_1.1_to_1.2.rst),
the power recovery in [runs/power.rst](runs/power.rst) and the area recovery
of release 1.1 in [runs/area.rst](runs/area.rst). The plan derives the size
(Size), the spare pool (Spare cells) and the clock tree (Clock and power).
`WARP_LANES` is 2, the count nearest the plan.

Sign-off's netlist equivalence for revision B compares its final netlist
with revision A's synthesised netlist carrying the same ECO (`make
eco-netlist`), which the equivalence checker proves equal to the patched
RTL.

Known weaknesses, found by review, probes or reading:

- The clock tree's latency still moves with the draw of global placement
  (313.0 to 343.6 ps over the three draws), so a draw after a change of
  input can come within a few ps of the 350 ps bound; each change is judged
  on the three seeds.
- Revision B's bank loop has 17.2 ps at SS in the flow, against 45.0 ps in
  release 1.3, and it rests on where global placement puts the write, count
  and pointer registers; on other draws the same rule missed by up to 517 ps
  (runs/clock_split.rst, trials g to o).
- The placed-instance goal is missed; the draws of the same flow spread from
  86,749 to 87,253 without spares.
- Hold at FF has about 11 ps of margin.
- The macros have typical timing views only, so paths through them are
  estimates.
- DRC runs on drawn windows (below 90% of revision A's tiles), and LVS
  traces pins and nets only.
- 882 RTL compare points rest on random cycles, not on proof.
- The surviving mutants rest on written arguments, not tool proofs.
- Revision B's synthesised netlist for sign-off's equivalence is derived
  from the final netlists, so that check adds little on the ECO's own cells;
  their logic rests on the equivalence checker's proofs against the patched
  RTL and on sign-off's rtl check.
- The equivalence checker gave no answer on a bad copy with one inverted
  compare term (a fault that only a repeat differing in bit 0 shows) in
  release 1.2; the make target's bad copy is a coarser one.
- The own checks' bad SLVT-heavy and crowded-core DEFs in tests/cases/ are
  small synthetic files; the floorplan check's mirrored macro and sign-off's
  fault entries are derived from the current build.
- The ECO's choice of a spare for a repair buffer ranks candidates on
  estimated wires, which did not match the extracted slacks (runs/eco.rst);
  on release 1.3's base it gained 1.2 ps over the nearest spare.
- A spare flop's data input is tied low, so its output is constant in
  functional use; only the scan shift exercises it in revision A.

The reads of `pointer` and `count` in rtl/warp_bank.sv with a reference
index of 7 were traced in the plan (Memories): such an index only drives the
address of the disabled macro, so they are no longer listed as a weakness.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `napoli` |
| `tb/` | reference model, stimulus and the self-checking testbench; `tb/models/` has the macro models |
| `tests/` | own check benches (reset, scan shift) and their bad inputs in `tests/cases/` |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and the Tcl hooks |
| `scripts/` | own checks of the floorplan, SLVT share, utilisation and scan chains, and the floorplan picture |
| `signoff/` | sign-off configuration and the specification's limits |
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
| `make test` | the test command: `signoff run signoff/napoli.toml --only lock,design,bench,mutants,coverage` |
| `make synth` | synthesis, with `WARP_LANES` from make (default 2) |
| `make place` | floorplan and placement, with the placed DEF, timing by unit and congestion |
| `make layout` | clock tree, routing, ECO round, final DEF, GDS, netlist and picture |
| `make doc-picture` | the routed picture in `doc/` |
| `make doc-floorplan` | the floorplan picture in `doc/`, drawn from the final DEF |
| `make signoff` | the release run: both revisions from a clean checkout, each to GDS, each whole sign-off (`SIGNOFF_FLAGS=--release` applies the release bars, which refuse pending rows; REL2 used `--record`), the own checks of both, the views, the power-up check, the layer report, the spare report and the gate report; every equivalence proof has a wall budget of 600 s |
| `make ci-flow` | placement, equivalence of the placed netlist with the RTL, early sign-off, floorplan check |
| `make eco-layout` | revision B as a metal-only ECO on spare cells of the routed layout, with the bank loop's timing before and after |
| `make gds-layers`, `spare-report` | the GDS layers in which the revisions differ (metal and vias asserted), and the spare cells by group with their places |
| `make drc-draws`, `drc-windows`, `drc-coverage` | DRC on the chosen seeds of each revision's final GDS, the tiles each draw took, and the tiles drawn against 90% (revision A) and the ECO's tiles (revision B) |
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
`signoff/napoli.faults.toml` and `signoff/napoli_eco.faults.toml`, each in a
copy of the project and its build, and its faults group passes only if every
one is caught. Each bad input is derived from the current build, so the
faults follow a new floorplan: a mirrored MV bank macro, every cell made
SLVT, the upper half of the rows dropped, a cut scan chain, clock bounds no
tree meets, a missing port in the views' constraints, and the ECO patches
for revision B. Two slower faults are planted only under `--release`.

`.ci/run` installs what it uses and runs `make test` and `make ci-flow`.
