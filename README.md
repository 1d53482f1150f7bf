# napoli

<img src="doc/napoli_floorplan.png" alt="floorplan of napoli, layout L4 of release 1.3, with the spare cells">

napoli is the motion vector and warp candidate list builder of an AV2 decoder
core. For each block header from the entropy parser it scans the above and
left neighbours, adds a temporal candidate from the projected motion field,
merges, prunes and ranks the candidates, fills the list from a per-reference
MV bank, and builds up to four warp candidates, one of them fitted by least
squares. Each list leaves as two 512-bit beats to the parser and to inter
prediction, and the parser's answer updates the line buffers and banks. It is
a flat ASAP7 block at 850 MHz with 19 SRAM macros.

The picture is the floorplan of layout L4 (release 1.3), drawn from its final
DEF without the wiring by `make doc-floorplan`. The die is 184.302 x 292.291
um. The five macro columns stand between the south and north bands, with the
scan channel between the two above-row motion columns and the warp channel
between the two above-row warp columns. The grey shade is the standard-cell
density in bins of 2.16 um, without fill, decap and tap cells, and the
hatched boxes are placement blockages; the one west of the MV bank is the
half-density room. The spare cells are marked: the bank pool (filled) beside
the MV bank's write register, beside its count and pointer registers and in
the room's bottom rows, and 28 regional groups (framed), one in each 40 um
tile that holds logic. The parser's ports take 777 pins on the west edge,
and `clk` enters at the southeast corner. The [routed
layout](doc/napoli_layout.png) of the same layout is made by `make
doc-picture`.

## Releases

**Release 1.3 is commit b69b44e.** Revision A carries a pool of 746 spare
cells and 115 tie cells in its base layers, and revision B is built from
them as a metal-only ECO: it adds, moves and resizes no cell, keeps fill,
and differs from revision A in M2 to M7 and V1 to V6 alone, so the two
revisions share their base masks and the next codec draft costs a metal
spin. The pool and its density are derived in the plan (Spare cells) and the
ECO is recorded in [runs/eco.rst](runs/eco.rst). Release 1.2 is commit
0b8f4fb, release 1.1 is 5185a44 and release 1.0 is 32e21ac; each release,
its run and what changed are listed in [runs/release.rst](runs/release.rst),
and the repository holds no tags.

The release run REL4 is `make signoff SIGNOFF_FLAGS=--record` from a clean
clone of b69b44e with the build folder empty (`--release` is barred by the
pending rows). It rebuilt revision A to GDS (L4, its final DEF equal byte for byte to REL4A's), ran revision A's whole sign-off and own checks, the ECO to revision B's GDS (RB7) and revision B's whole sign-off. Both sign-offs ended **SIGNOFF OPEN**, every check passing but the placed-instance goal in the pending list (28 checks passed for `napoli`, 29 for `napoli_eco`, faults 10 of 10 and 13 of 13), revision B judged metal-only by the frozen check. The run then stopped in revision B's equivalence proof, which was ended by hand at 2,040 s while it searched for the flag's partner. The flag keeps its spare's name, and with the RTL register's name given to it in the checker's copy (ccafe8b, tools/) the same proofs took 22 s. The rest of the run (revision B's equivalence, its bad copy, the own checks of revision B, the views, the power-up check and the layer report) ran from there on the same build with ccafe8b's tools files (REL4T). Records: [runs/release.rst](runs/release.rst),
excerpts [runs/signoff/REL4_napoli.txt](runs/signoff/REL4_napoli.txt) and
[runs/signoff/REL4_napoli_eco.txt](runs/signoff/REL4_napoli_eco.txt).

## Targets and measured results

Revision A is the design; revision B adds the codec draft's MV bank rule by
a metal-only ECO on revision A's routed database (`make eco-layout`).
Every figure is from REL4 at b69b44e unless a row names another run; release
1.2 is REL3 at 0b8f4fb (L3, RB6).

| Target | Limit | Revision A (L4) | Revision B (RB7) | Release 1.2 (A) | State |
|---|---|---|---|---|---|
| revision B metal-only: cells added, moved, resized, removed (sign-off's frozen check with `base_layers`, no exception) | 0 each | | 0, 0, 0, 0; 289 nets rerouted | 120 added (not metal-only) | met |
| revision B: instances added plus moved (`eco_instances`) | at most 300 | | 0 | 120 | met |
| revision B: spares taken | none | | 112: XNOR2x2 41, XOR2x2 20, OR5x1 14, AND2x2 11, NOR2x1 6, BUFx2 5, BUFx6f 4, OR2x2 3, NOR3x1 2, OR3x1 2, NAND2x1 2, OA21x2 1, SDFHx1 1 | | measured |
| GDS layers in which the revisions differ (`make gds-layers`, a report) | metal and vias only | | M2 to M7 and V1 to V6 only | | met (REL4T) |
| spare cells: count, area | none | 746 cells and 115 ties, 99.98 um2: bank pool 234 cells and 31 ties (33.0 um2), 28 regional groups of 18 cells and 3 ties (67.0 um2) | the same, less those taken | | measured |
| spare cells: types (RVT) | none | XOR2x2 84, XNOR2x2 94, OR5x1 28, OR3x1 4, NOR3x1 4, NOR2x1 68, NAND2x1 60, AND2x2 50, OR2x2 34, OA21x2 30, AOI22x1 28, INVx2 56, BUFx2 78, BUFx3 6, BUFx4f 28, BUFx5 2, BUFx6f 4, HB1xp67 30, SDFHx1 58 | | | measured |
| placed instances (sign-off's `placed_cells`) | at most 85,000 (A), 85,300 (B); without spares no more than release 1.2 | 87,670, of which 861 spares and ties; 86,809 without them | 87,670 | 85,562 | open, pending; 86,809 exceeds release 1.2's 85,562 |
| own clock check on the three draws of the release flow (seeds 1, 2, 3; insertion and skew at SS) | 350 ps, 80 ps on each draw; the kept one at most 330 ps | seed 3 (kept): 339.5, 64.3 ps; seed 1: 352.7, 50.1 ps; seed 2: 363.8, 60.9 ps (R13S1, R13S2) | the same tree (frozen) | 376 / 353 / 315.9 ps (W) | open: seeds 1 and 2 miss, and the kept draw has 10.5 ps of room; three attempts in [runs/clock_split.rst](runs/clock_split.rst) |
| logic and clock power on the workload (total less the macros' estimate) | at most 6.17 mW | 5.550 mW | 5.553 mW | 5.420 mW | met |
| power on the workload, total (estimate); macros | none | 72.522 mW; 66.972 mW | 72.528 mW | 72.390 mW | measured |
| clock tree and gates, registers, combinational logic | none | 2.118, 1.961, 1.471 mW | | 2.043, 1.903, 1.474 mW | measured |
| die area, from 52% of the netlist as placed at 1.6:1 | at most 54,140 um2 | 53,870 um2 (184.302 x 292.291 um) | the same | 53,870 um2 | met |
| list interval, 8x8 blocks with warp | at most 16 cycles | 16.00 | 16.00 | 16.00 | met |
| list interval, 16x16 blocks (eight fit samples) | none | 16.85 | | 16.85 | measured |
| bench runs; gate simulation, synthesised and final netlist, four starts | all pass | 16 items; 24 of 24 | 16 items; 24 of 24 | pass | met |
| mutants; coverage, lines and branches | 26 of 30 and 14 of 20; 90% | 28 and 20 (93.3%, 100%); 100%, 99.1% | the same RTL checks | the same | met |
| equivalence: final netlist to synthesis, netlist to RTL (sign-off) | proof | pass (882 of 42,381 RTL points by random cycles) | pass (against the carried-back netlist) | pass | met |
| equivalence of the final netlist with the RTL (equivalence checker) | proof | equivalent | final and carried-back netlists equivalent to the patched RTL (REL4T); a bad copy not equivalent | equivalent | met (REL4T, after the run stopped) |
| setup slack, func and shift, SS/TT/FF | not negative | +32.5 ps (func SS) | +32.4 ps | +28.4 ps | met |
| hold slack, func and shift, SS/TT/FF | not negative | +12.2 ps (FF) | +12.2 ps (FF) | +11.5 ps | met |
| revision B: bank loop, worst setup into the MV bank at SS (flow) | not negative | | +45.0 ps (+162.7 ps before the ECO) | +83.0 ps | met |
| clock skew at SS, clock slew | 80 ps, 60 ps | 49.6 ps, 26.0 ps | 49.6 ps, 26.0 ps | 44.6 ps, 29.1 ps | met |
| port registers from the mean clock arrival | 58.8 ps | 24.2 ps | 24.1 ps | 27.4 ps | met |
| slew, capacitance, fanout; a buffer at each switching port | sign-off | pass | pass | pass | met |
| static IR drop | 3% per rail | 2.55% (17.9 mV) | 2.56% | 2.55% | met |
| LVS (pins and nets traced, no device extraction in the kit) | sign-off | pass | pass | pass | met |
| routing, placement, grid, macros, structure, crossings | sign-off | pass | pass; frozen against revision A with base_layers passes | pass | met |
| deliberate faults planted by the whole run | every one caught | 10 of 10 | 13 of 13 | 10 of 10, 13 of 13 | met; of the two release-only faults, the bad equivalence copy was caught (REL4T) and the reset fault failed 12 gate-level items on the synthesised netlist but not the item its entry names (runs/release.rst) |
| DRC, drawn windows on the final GDS | no violation; 90% of A's tiles, every tile with a spare that B takes | 0 markers in 6 draws (REL4A/REL4 seed 1, DA13 seeds 2 to 5); 274 of 570 tiles (48.1%) | 0 markers (REL4 seed 1); 4 of the 13 tiles holding a spare that B takes | 62.8% of A's tiles | open: coverage short of both (runs/drc, runs/release.rst) |
| SLVT share; utilisation at the floorplan and routed | at most 28%; starting 52% | 7.7% of 87,670; 52.4%, 55.0% | | 8.0%; 52.4%, 54.6% | met |
| own reset check, own scan shift on 8 chains | pass | pass; 1,890 to 1,891 flops on chains 0 to 6 | pass; the flag a spare of revision A on its leaf and in its chain | pass | met |
| hand-off views of both revisions, read back and checked | `make views` | built and checked for both revisions (REL4T); models within 1.03 ps of the layout's port slack (limit 3 ps) | | 0.96 ps | met |
| own power-up check: the apb run from 30 random power-up states | all pass | 30 of 30 (REL4T) | | 30 of 30 | met |

**Closed:** revision B is metal-only by sign-off's frozen check (no cell
added, moved, resized or removed, fill kept, M8 and M9 unchanged, no
exception), and the layer report shows M2 to M7 and V1 to V6 alone; the spare
pool is in the plan and in both layouts; the power goal and every target of
release 1.0 hold in both revisions; the margins that moved in release 1.2 are
traced. **Open:** the placed-instance goals (87,670 against 85,000 and
85,300, 86,809 without the spares against release 1.2's 85,562) in
[signoff/pending](signoff/pending); the clock tree on every draw (seeds 1
and 2 miss 350 ps, and the kept draw has 10.5 ps of room, not 20); DRC
coverage (48.1% of revision A's tiles, 4 of the 13 tiles with a spare that
revision B takes); and the release run, which stopped in revision B's
equivalence proof and was finished from there (REL4T), so it is not one
clean `make signoff`.

The runs are listed in [runs/](runs/README.rst): the metal-only ECO in
[runs/eco.rst](runs/eco.rst), the clock tree attempts in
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

- The clock tree's latency moves with the draw of global placement. Of the
  three draws of the release flow, only the kept one (seed 3) meets the own
  clock check's 350 ps; seeds 1 and 2 read 352.7 and 363.8 ps. Copies of
  the clock gates at their registers met the bound on all three draws, but
  the equivalence checker could not pair the registers behind the copies,
  and they were taken out (runs/clock_split.rst).
- The placed-instance goal is missed, and without the spares revision A
  places 1,247 instances more than release 1.2; the draws of the same flow
  spread from 86,809 to 88,538 without spares.
- Hold at FF has about 12 ps of margin.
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
- The ECO maps repair's buffers onto the nearest spare of their type, which
  may stand tens of micrometres from where repair placed them; the slew
  buffers of RB7 came from regional groups near the answer register.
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
| `make signoff` | the release run: both revisions from a clean checkout, each to GDS, each whole sign-off (`SIGNOFF_FLAGS=--release` applies the release bars, which refuse pending rows; REL2 used `--record`), the own checks of both, the views and the power-up check |
| `make ci-flow` | placement, equivalence of the placed netlist with the RTL, early sign-off, floorplan check |
| `make eco-layout` | revision B as a metal-only ECO on spare cells of the routed layout, with the bank loop's timing before and after |
| `make gds-layers`, `spare-report` | the GDS layers in which the revisions differ (metal and vias asserted), and the spare cells by group with their places |
| `make drc-draws`, `drc-windows`, `drc-coverage` | DRC on the chosen seeds of each revision's final GDS, the tiles each draw took, and the tiles drawn against 90% (revision A) and the ECO's tiles (revision B) |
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
