# napoli

<img src="doc/napoli_floorplan.png" alt="floorplan of napoli, routed layout of run R7">

The picture is the floorplan of run R7 (commit f300217, the layout of
revision A in release 1.0), drawn from its final DEF without the wiring by
`make doc-floorplan`. The five macro columns stand between the south and
north bands, with the scan channel between the two above-row motion columns
and the warp channel between the two above-row warp columns. The grey shade
is the standard-cell density in bins of 2.16 um, without fill, decap and tap
cells, and the hatched boxes are placement blockages; the one west of the MV
bank is the room where revision B's ECO cells stand. The parser's ports take
777 pins on the west edge, and `clk` enters at the southeast corner. The
[routed layout](doc/napoli_layout.png) of the same run is made by `make
doc-picture`.

napoli is the motion vector and warp candidate list builder of an AV2 decoder
core. For each block header from the entropy parser it scans the above and
left neighbours, adds a temporal candidate from the projected motion field,
merges, prunes and ranks the candidates, fills the list from a per-reference
MV bank, and builds up to four warp candidates, one of them fitted by least
squares. Each list leaves as two 512-bit beats to the parser and to inter
prediction, and the parser's answer updates the line buffers and banks. It is
a flat ASAP7 block at 850 MHz with 19 SRAM macros.

**Release 1.0 is commit 32e21ac** (tag `v1.0`). Later commits add the
records of the release, the DRC draw targets and documents, and change no
design, flow, constraint or sign-off file. Its release run REL1 is `make signoff`
from a clean checkout of that commit: it rebuilt revision A to GDS, the ECO
to revision B's GDS, ran both whole sign-offs under the release bars
(`--release`), the own checks of both revisions, the hand-off views and the
power-up check. Both sign-offs ended **SIGNOFF PASS** under the release
bars, with nothing open, and every own check passed, in 61 minutes. Records:
[runs/release.rst](runs/release.rst), excerpts
[runs/signoff/REL1_napoli.txt](runs/signoff/REL1_napoli.txt) and
[runs/signoff/REL1_napoli_eco.txt](runs/signoff/REL1_napoli_eco.txt).

**Revision A: SIGNOFF PASS in sign-off run F7** (whole and recorded, at
commit f300217 on layout R7, built by `make layout` from committed files;
excerpt in [runs/signoff/F7.txt](runs/signoff/F7.txt), worst paths in
[runs/signoff/F7_worst_paths.txt](runs/signoff/F7_worst_paths.txt), record
in [runs/closure.rst](runs/closure.rst)). F7 follows the RTL change for
DR-24 (a configuration request held from power-up was copied) and the
frozen outline. The locked outline is met (die 54,465 um2 against at most
54,466), and the own checks O7 pass on the same layout.

**Revision B: SIGNOFF PASS in sign-off run FB4** (whole and recorded, at
commit d54e780 on layout RB4, the ECO on R7; excerpt in
[runs/signoff/FB4.txt](runs/signoff/FB4.txt), record in
[runs/eco.rst](runs/eco.rst)). The ECO added 129 cells and moved none
(at most 300), and the own checks OB3 pass.

**RTL freeze** was declared at cbdd1d3. The RTL changed once since, at
2642de1, for DR-24, a failing power-up check. The frozen netlist (75,731 cells from synthesis, 13,328
flops; 75,714 and 13,330 after the change) at 52% starting utilisation gives a core of 180.954 x 289.440 um with
its lower left corner at (2.16, 2.16) um, in a die of 185.313 x 293.909 um.
From here on an RTL change needs a reason from a report, a review or a
failing test.

## Targets and measured results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| list interval, 8x8 blocks with warp | at most 16 cycles | 16.00 | F7, f300217 | met |
| list interval, 16x16 blocks (eight fit samples) | none | 16.85 | F7, f300217 | measured |
| bench runs | all pass | 12 of 12 | F7, f300217 | met |
| gate simulation, synthesised and final netlist, four starts | all pass | 24 of 24 | F7, f300217 | met |
| mutants | 26 of 30 and 14 of 20 | default draw 28 and 20 (93.3%, 100% in control logic); seeds 1, 2, 3: 27/20, 27/18, 28/20 | F7 (default draw), M4 at 1a43821 (seeds) | met; survivors with written arguments in [runs/mutants.rst](runs/mutants.rst) |
| coverage, lines and branches | 90% | 100% lines, 99.1% branches | F7, f300217 | met |
| equivalence: final netlist to synthesis, netlist to RTL | proof | pass (880 of 42,349 RTL compare points by 20,000 random cycles) | F7, f300217 | met |
| setup slack, func and shift, SS/TT/FF | not negative | +35.7 ps (func SS) | F7, f300217 | met |
| hold slack, func and shift, SS/TT/FF | not negative | +10.1 ps (FF) | F7, f300217 | met |
| mean clock arrival at SS | none | 286 ps | F7, f300217 | measured |
| clock skew at SS | 80 ps | 41 ps | F7, f300217 | met |
| clock slew | 60 ps | 44.6 ps | F7, f300217 | met |
| port registers from the mean clock arrival | 58.8 ps | 28 ps | F7, f300217 | met |
| slew, capacitance, fanout | sign-off | pass | F7, f300217 | met |
| static IR drop | 3% per rail | 2.49% (17.4 mV) | F7, f300217 | met |
| power on the workload at 1.176 ns | none | 73.5 mW, of which macros 67.0 mW (an estimate) | F7, f300217 | measured |
| LVS (pins and nets traced, no device extraction in the kit) | sign-off | pass | F7, f300217 | met |
| routing, placement, grid, macros, structure, crossings | sign-off | pass | F7, f300217 | met |
| die area, the locked outline | at most 54,466 um2 | 54,465 um2 (185.313 x 293.909 um) | F7, f300217 | met |
| placed instances | about 50,000 in the requirements; about 94,000 in the corrected plan | 94,907 | F7, f300217 | as planned (plan, Size) |
| own clock check: insertion and skew at SS over every sink, SRAM clock pins included, extracted | 350 ps, 80 ps | 314.5 ps, 45.1 ps | own checks O7 on R7, f300217 | met; 35 ps of margin on R7 (R3: 333.7 ps) |
| SLVT share | at most 28% | 6.3% of 94,907 instances | O7 | met |
| own four-state reset check, RTL and final netlist | no unknown control output | pass | O7 | met |
| own scan shift through all 8 chains, final netlist | every bit | 96 of 96 bits a chain, 1,881 to 1,882 flops on chains 0 to 6, 157 on chain 7 | O7 | met |
| equivalence of the final netlist to the RTL (equivalence checker) | proof | equivalent | O7 | met |
| utilisation, cells and macros over the core | starting 52% | 52.1% at the floorplan (R3), 55.0% routed | F7, f300217 | met |
| aspect ratio, north-south | 1.6 | 1.600 | F7, f300217 | met |
| own power-up check: the apb run on the RTL from 30 random power-up states | all pass | 30 of 30 | O7, f300217 | met (DR-24) |
| clock structure | the plan's: the tree builder's tree from the southeast pin, SRAM pins on ungated register leaves | built so | R4, O4 | met (plan, Clock and power; review CR-1 to CR-8) |
| revision B (ECO): instances added plus moved (sign-off goal) | at most 300 | 129 added, 0 moved, 0 resized, 0 removed; 1,845 nets rerouted | FB4, d54e780 | met |
| revision B: whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (setup +35.7 ps, hold +10.0 ps, skew 41.1 ps, IR 2.49%, interval 16, mutants 93.3% and 100% in control logic, coverage 100% and 99.2%) | FB4, d54e780 | met |
| revision B: bank loop, worst setup into the MV bank at SS (flow's extraction) | not negative | +11.6 ps (+203.2 ps before the ECO) | RB4, 4f37eaf | met |
| revision B: equivalence of the final netlist and of the carried-back synthesised netlist with the patched RTL (equivalence checker) | proof | both equivalent; a bad copy not equivalent | OB3, dd72c99 | met |
| revision B: new flop on a leaf and chain of revision A, scan shift, clock check | pass | leaf `clknet_leaf_39_clk`, chain 1; chains 1,881 to 1,883; 315.3 ps and 45.7 ps | OB3, 4f37eaf | met |
| DRC, three draws of windows on each revision's final GDS | no violation | 0 markers in each of 6 draws of 114 windows; 233 of the 570 tiles covered on each revision | REL1, 32e21ac (seed 1); DA2, DA3, DB2, DB3, dd72c99 (seeds 2, 3) | met on the windows drawn; the rest of the die is not checked |
| hand-off views of both revisions, read back and checked | `make views` | built and checked; models within 0.99 ps of the layout's port slack (limit 3 ps) | REL1, 32e21ac; V4, dd72c99 | met |
| release run: `make signoff` from a clean checkout, both sign-offs under `--release` | SIGNOFF PASS twice, own checks pass | SIGNOFF PASS for `napoli` (29 checks) and `napoli_eco` (30 checks), nothing open; all own checks pass | REL1, 32e21ac | met |
The release run REL1 (32e21ac) rebuilt both layouts from a clean checkout
and read the same figures as F7 and FB4 in both sign-offs. **Closed:** every
target above, in both revisions; `signoff/pending` is empty. **Open:** no
target; what the checks leave out (DRC on drawn windows, LVS by pins and nets,
typical-only macro views, RTL compare points on random cycles) is listed with
the other weaknesses below.

The runs are listed in [runs/](runs/README.rst). The size is derived by unit
and class in the plan: the merge and rank compares and the warp solver's two
gain channels hold most of the 75,731 synthesized cells, and repair, hold
cells and the tree bring the placed count to 94,076. `WARP_LANES` is 2, the count nearest the
plan.

**Revision B** adds the codec draft's MV bank rule by a functional ECO on
revision A's routed database (`make eco-layout`, record in
[runs/eco.rst](runs/eco.rst)). Sign-off's netlist equivalence compares its
final netlist with revision A's synthesised netlist carrying the same ECO
(`make eco-netlist`), which the equivalence checker proves equal to the
patched RTL; against the patched RTL's own resynthesis, the command's prover
left 91 warp solver registers undecided (FB3). No row stands in
[signoff/pending](signoff/pending).

Known weaknesses, found by review, probes or reading:

- Hold at FF has only 10.1 ps of margin in revision A (F7) and 10.0 ps in
  revision B (FB4), and the own check's insertion at SS 35 ps (314.5 ps on
  R7 against 350; CR-1).
- The macros have typical timing views only, so paths through them are
  estimates.
- DRC runs on sampled windows, and LVS traces pins and nets only.
- 880 RTL compare points rest on random cycles, not on proof.
- Detailed routing leaves 13 M4 markers between abutting macro obstructions
  (R7, and again in RB4's ECO route); the sign-off routing check and DRC pass
  them.
- Two reads in rtl/warp_bank.sv can pass the end of their arrays at a
  reference index of 7 (runs/closure.rst).
- The surviving mutants rest on written arguments, not tool proofs.
- DR-24 (a configuration request held from power-up was copied) was found
  after F4 by revision B's gate simulation and fixed in the RTL at 2642de1;
  both revisions are signed off on the fixed RTL.
- Revision B's synthesised netlist for sign-off's equivalence is derived
  from the final netlists, so that check adds little on the ECO's own cells;
  their logic rests on the equivalence checker's proofs against the patched
  RTL and on sign-off's rtl check.
- The equivalence checker gave no answer on a bad copy with one inverted
  compare term (a fault that only a repeat differing in bit 0 shows): a first
  probe was stopped after 8 minutes, and a second ended INCONCLUSIVE (exit
  2, budget used up) after 43 minutes at eight threads. The make target's
  bad copy is a coarser one.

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
| `make signoff` | the release run: both revisions from a clean checkout, each to GDS, each whole sign-off under the release bars (`SIGNOFF_FLAGS=` runs them without), the own checks of both, the views and the power-up check |
| `make ci-flow` | placement, equivalence of the placed netlist with the RTL, early sign-off, floorplan check |
| `make eco-layout` | revision B as an ECO on the routed layout, with the bank loop's timing before and after |
| `make drc-draws`, `drc-windows` | DRC on seeds 2 and 3 of each revision's final GDS, and the list of windows that each draw took |
| `make eco-netlist` | revision B's synthesised netlist: revision A's with the ECO carried back from the final netlists |
| `make eco-equiv` | synthesis of the patched RTL (whose stages guide the proof), and equivalence of revision B's final netlist and of the carried-back netlist with the patched RTL; `make eco-equiv-fails` shows a bad copy failing |
| `make check-eco-flop`, `check-eco-scan` | own checks of revision B's new flop and scan chains; each has a `-fails` target |
| `make check-reset`, `check-scan`, `check-vt`, `check-util` | own checks; each has a `-fails` target that shows it failing on a bad input |
| `make check-powerup` | the bench's apb run on the RTL from 30 random power-up states (DR-24) |
| `make views` | the hand-off views of both revisions in `build/views/`, each checked to read ([doc/integration.rst](doc/integration.rst)); `make views-fails` shows the constraints check failing on a bad input |

`.ci/run` installs what it uses and runs `make test` and `make ci-flow`.
