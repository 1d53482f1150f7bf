Revision B layout
=================

Revision B drops a motion record whose vector key and type equal those of the
write register while its new valid flag is set (interface specification,
sections "MV bank insert" and "Bank clear"). Since release 1.3 it is a
metal-only ECO on revision A's routed database (``6_final.odb`` as ``make
layout`` rebuilds it): ``flow/eco_bank_rule.tcl``, run by ``make
eco-layout``, takes spare cells that revision A already holds and changes
only wires and vias, so both revisions share their base masks. The RTL change
is ``eco/rtl.patch``. The current base is L5, the layout of revision A in
release 1.4, and the current ECO layout is RB8 (RB7 on L4 in release 1.3). Releases 1.0 to 1.2 added
cells instead (RB4 to RB6, below).

The metal-only ECO
------------------

The spare pool of revision A is described in the plan (Spare cells). The
script finds every object by query, takes spares and adds no cell.

- A spare is free while every input but a flop's clock and scan pins lies on
  a tie net of its group. Each cell of the change takes the free spare of its
  type nearest to its place, from the bank pool first and elsewhere only once
  the pool has none left. Its inputs leave the tie net and its output gets a
  net named ``eco_bank_<cell>_out``.
- The flag is the spare scan flop nearest to the write register that hangs
  on an ungated leaf and sits in a scan chain. Only its data input changes.
  Revision A already clocks it and shifts through it, so sign-off's frozen
  check needs no exception for it.
- Since release 1.4 the compare is split. The type's terms arrive last. They
  are compared beside the count and pointer registers, and the write
  register's five type bits are brought there. The key's 56 terms are
  compared beside the write register and joined there from the latest bit
  to the earliest into one term, which a spare BUFx6f sends to the type's
  side. Each answer bit is taken from the copy in its buffer tree that is
  cheapest in arrival plus distance to its compare.
- ``repeat`` and ``no_repeat`` (a NOR3 and an OR3 of the type's term, the
  key's term and the flag) are made on both sides, each with a BUFx6f. A
  gate on the bank's side takes the pair of the nearer side, so the write
  index and enable beside the write register get their own. In release 1.3
  both results were made beside the write register and ran about 70 um east.
- The gates on the bank's side are found as in release 1.2 and take the
  spares nearest to the driver of the net that they gate, from the bank
  pool.
- Repair may only buffer, with the buffer types of the pool, and every cell
  is kept from sizing and moving. Each buffer that it adds is replaced by a
  free spare chosen by a trial on estimated wires among the three nearest of
  its type and of each stronger type left (section below), and the repair's
  own cell is deleted.
- Only the nets that gained or lost a pin lose their wires and are routed
  again, by incremental global routing and detailed routing. Fill stays as
  it was. The spares that the ECO took are listed in
  ``build/eco/layout/eco_spares.txt``.

The keep-net choice was left. Revision A could keep the insert enable by
name through synthesis, so that revision B gates one net instead of 167
pins. On SP3B the gate beside ``count[81]`` reached that register's data pin
through four more cells of revision A in 284 ps (AO21, INV, AO332, AND2), and
the bank loop was short there. A gate at the insert's root would put the
insert's whole cone behind the compare, not only those last levels. The
walk gates the cone where it arrives just before the compare does. The
keep-net variant was not laid out, and the depth of the whole cone was not
measured.

Trials on seed 3 of the release flow, each laid out anew with its pool
(flow estimate at SS after routing, worst path into the MV bank):

.. list-table::
   :header-rows: 1

   * - Trial
     - Compare's spares
     - ``repeat`` estimate (ps)
     - Bank loop (ps)
   * - SP3
     - nearest to each cell's inputs, anywhere
     - 1,245.0
     - -118.6 (estimate before routing)
   * - SP3B
     - room and write register, type path first
     - 1,006.5
     - -10.4
   * - SP3C, SP3D
     - beside the count and pointer registers
     - 1,210.8 to 1,505.8
     - -63.9 to -270.3
   * - SP3E
     - write register, BUFx6f drivers for the two results
     - 1,095.3
     - +45.0

Beside the count and pointer registers the compare took the answer's type
bits from the west edge over 70 um of wire through regional buffers, and the
NOR3 of the reserved types alone took 245 ps.

Release 1.4: RB8 on L5
----------------------

RB8 was built by the release run REL5 (``make signoff`` from a clean clone
of 9b2dd46) on L5. On L5 the count and pointer registers stand about 150 um
east of the write register (136.8, 116.4 um against 31.6, 166.7 um), where
release 1.3's rule, with the whole compare beside the write register, ended
at -250.4 ps (trial g of ``clock_split.rst``). The rule is split as above,
and the pools carry the type compare, gates and strong buffers on both sides.

- 124 spares taken: XNOR2x2 59, OR5x1 14, AND2x2 13, BUFx6f 10, NOR2x1 6,
  OR2x2 5, BUFx2 4, NOR3x1 3, OR3x1 3, XOR2x2 2, NAND2x1 2, BUFx4f 1,
  OA21x2 1 and the flag's SDFHx1 (``spare_bank_write_159`` on
  ``clknet_leaf_61_clk``); 169 pins moved to 17 gates on the bank's side.
- Sign-off's frozen check against L5 with ``base_layers``, ``ports``,
  ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and M8 and M9, and no
  exception: 0 cells added, removed, resized and moved, 487 nets rerouted
  (301 by the script's count of nets that gained or lost a pin).
- Worst setup at SS (flow) 16.9 ps before the ECO and 17.2 ps after it; the
  worst path after it is the bank loop, ``u_motion_update.answer[44]`` to
  ``u_mv_bank.count[124]``. Hold at FF 10.9 ps (flow). Sign-off: setup
  +32.5 ps, hold +10.8 ps.
- ``make gds-layers``: M2 to M7 and V1 to V6 differ, and no other layer.
- The final and the carried-back netlists are equivalent to the patched RTL
  (28 s and 35 s), and the bad copy is not (178 s). The own flag check finds
  the flag a spare of L5 on its ungated leaf, at place 1443 of chain 2, its
  data input tied in L5.

Repair buffers of RB8 (``build/eco/layout/repair_spares.txt``, distances in
um, slack at SS through the spare and slews in ps on the extracted wires):

.. list-table::
   :header-rows: 1

   * - Repair buffer
     - Spare
     - Distance
     - Slack
     - Slew in, out, load
   * - ``load_slew47691``
     - ``spare_r1_4_15`` BUFx2
     - 18.2
     - 183.3
     - 189.8, 143.2, 150.0
   * - ``load_slew47692`` (BUFx3)
     - ``spare_bank_write_152`` BUFx4f
     - 12.3
     - 250.6
     - 79.4, 135.7, 161.6
   * - ``load_slew47693`` (BUFx3)
     - ``spare_bank_write_160`` BUFx6f
     - 5.9
     - 290.8
     - 63.3, 86.2, 114.6
   * - ``load_slew47694``
     - ``spare_r1_4_14`` BUFx2
     - 17.9
     - 186.5
     - 163.7, 146.3, 153.0
   * - ``load_slew47695``
     - ``spare_bank_write_145`` BUFx2
     - 0.9
     - 315.9
     - 113.0, 198.5, 207.6
   * - ``load_slew47696`` (BUFx2)
     - ``spare_r3_4_18`` BUFx6f
     - 18.2
     - 315.9
     - 207.6, 47.9, 57.7
   * - ``load_slew47697``
     - ``spare_r1_6_14`` BUFx2
     - 9.7
     - 786.3
     - 49.4, 142.4, 152.6
   * - ``load_slew47698`` (BUFx2)
     - ``spare_r1_6_18`` BUFx6f
     - 12.5
     - 315.8
     - 63.8, 63.8, 75.5
   * - ``load_slew47699`` (BUFx5)
     - ``spare_r2_4_18`` BUFx6f
     - 22.2
     - 216.5
     - 100.4, 68.1, 85.3

The nine spares stand 117.7 um from repair's places in all, against 209.8
um for RB7's seven, and the worst slack through any of them is 183.3 ps, so
none of them is on the bank loop. The regional groups' new BUFx6f took four
of them.

Release 1.3: RB7 on L4
----------------------

RB7 was built by the release run REL4 (``make signoff`` from a clean clone
of b69b44e) on L4.

- 112 spares taken: XNOR2x2 41, XOR2x2 20, OR5x1 14, AND2x2 11, NOR2x1 6,
  BUFx2 5, BUFx6f 4, OR2x2 3, NOR3x1 2, OR3x1 2, NAND2x1 2, OA21x2 1 and the
  flag's SDFHx1 (``spare_bank_write_127`` on ``clknet_leaf_79_clk``). Three
  of the buffers mend the taps' slew and four came from repair; 167 pins
  moved to 13 gates on the bank's side.
- Sign-off's frozen check against L4 with ``base_layers``, ``ports``,
  ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and M8 and M9, and no
  exception: 0 cells added, removed, resized and moved, 289 nets rerouted.
- Worst setup into the MV bank at SS (flow): 162.7 ps before the ECO, 45.0 ps
  after; the block's worst setup 23.6 ps and hold at FF 12.0 ps (flow).
  Sign-off: setup +32.4 ps, hold +12.2 ps.
- ``make gds-layers`` (REL4T): M2 to M7 and V1 to V6 differ, and no other
  layer.
- The final and the carried-back netlists are equivalent to the patched RTL
  (REL4T, 22 s each with the flag under the RTL register's name), and the
  bad copy is not. The own flag check finds the flag a spare of L4 on the
  same leaf and at the same place in chain 1, its data input tied in L4.

Repair buffers on spares (release 1.3 base)
-------------------------------------------

Revision B lets repair add buffers only, from the pool's buffer types, and
each buffer that repair adds is then taken over by a free spare and deleted.
Up to 71d0043 the spare was the free one of the buffer's type nearest to
where repair had put it. Repair runs twice in the ECO: once for the slew of
the compare's taps, before the gates on the bank's side are wired, and once
at the end. On the rebuilt base below the two runs added seven buffers, all
for slew, and their spares stood 14.7 to 54.8 um from repair's places. One
of them carries the bank loop's worst path.

``make eco-layout`` now writes ``build/eco/layout/repair_spares.txt``
(``scripts/repair_spares.tcl`` on the ECO's final database and SPEF). It
has one row for each repair buffer with repair's place and the spare's, the
Manhattan distance, the worst setup slack at SS through the spare's output,
and the slew at its input, its output and the worst of its load pins. The
ECO writes repair's places to ``eco_repair_places.txt`` beside
``eco_spares.txt`` in the flow's results.

The choice by timing
~~~~~~~~~~~~~~~~~~~~

The spare is chosen by trial, much as the bank rule picks its taps by
arrival and distance:

- The candidates are the three free spares nearest to repair's place of the
  pool type, and of each stronger buffer type of its family that is left.
- Each candidate is wired in place of repair's buffer, its nets are
  estimated from the placement, and it is wired back to its tie net.
- A candidate that breaks hold at FF or a slew limit on either net is
  dropped, unless all do. Of the rest we keep the one with the best setup
  slack at SS through the buffer's driver, which covers the net's other
  loads. Ties go to the best slack through the buffer itself, then the
  earliest arrival at its loads (each to 1 ps), then the lowest slew and
  the shortest distance.
- No cell is added, moved or resized. The ECO log has one ``eco:`` line for
  each buffer with the spare kept and the figures of the nearest.

Results
~~~~~~~

Both builds ran ``make eco-layout THREADS=4 ROUTE_THREADS=4`` on revision A
rebuilt from synthesis at 748390d. The nearest-spare build (71d0043)
reproduces RB7's flow figures: 112 spares, ``repeat`` at 1,095.3 ps, bank
loop +162.7 ps before the ECO and +45.0 ps after it. The timed build is
32aaa44. Rows from ``repair_spares.txt``, nearest and then timed:

.. list-table::
   :header-rows: 1

   * - Repair buffer
     - Spare
     - Distance (um)
     - Slack (ps)
     - Slew in, out, load (ps)
   * - ``load_slew64181``
     - ``spare_r0_5_15`` BUFx2, the same
     - 24.30, 24.30
     - 67.2, 65.4
     - 95.9, 96.3, 98.2 / 96.0, 99.2, 101.2
   * - ``load_slew64182``
     - ``spare_r0_5_14`` BUFx2, the same
     - 25.39, 25.39
     - 45.0, 46.2
     - 93.3, 122.9, 124.6 / 93.6, 121.9, 123.6
   * - ``load_slew64183``
     - ``spare_r0_4_15`` BUFx2, ``spare_r0_5_16`` BUFx4f
     - 31.92, 24.23
     - 77.7, 89.9
     - 115.5, 63.8, 64.4 / 107.1, 55.4, 59.9
   * - ``load_slew64184``
     - ``spare_r2_6_15`` BUFx2, the same
     - 14.73, 14.73
     - 754.6, 751.5
     - 67.8, 146.1, 153.9 / 67.8, 146.4, 154.1
   * - ``load_slew64185``
     - ``spare_r1_6_14`` BUFx2, ``spare_r2_6_14`` BUFx2
     - 21.60, 22.48
     - 733.9, 717.9
     - 114.1, 117.5, 125.1 / 100.6, 155.9, 165.5
   * - ``load_slew64186``
     - ``spare_bank_write_131`` BUFx6f, the same
     - 54.78, 54.78
     - 203.2, 204.5
     - 97.0, 81.4, 82.7 / 96.7, 82.7, 84.0
   * - ``load_slew64187``
     - ``spare_bank_write_130`` BUFx6f, the same
     - 37.05, 37.05
     - 160.8, 160.8
     - 102.9, 107.3, 108.4 / 102.5, 108.6, 109.6

The ECO's figures (``timing_after.txt`` and the ECO log):

.. list-table::
   :header-rows: 1

   * - Figure
     - Nearest (71d0043)
     - Timed (32aaa44)
   * - bank loop, worst setup into ``u_mv_bank`` at SS (flow)
     - +45.0 ps
     - +46.2 ps
   * - setup WNS at SS and FF (flow)
     - +23.6, +361.3 ps
     - +23.7, +361.3 ps
   * - hold WNS at SS and FF (flow)
     - +27.9, +12.0 ps
     - +27.9, +12.0 ps
   * - ``repeat`` arrival in the ECO's estimate
     - 1,095.3 ps
     - 1,095.3 ps
   * - repair buffers' distance from repair's places, in all
     - 209.8 um
     - 203.0 um
   * - spares taken, of them buffers for repair
     - 112, BUFx2 5 and BUFx6f 2
     - 112, BUFx2 4, BUFx4f 1 and BUFx6f 2
   * - nets rerouted by the script
     - 275
     - 274

The gain is small. The nearest spare was also the best trial for five of
the seven buffers, and the bank loop's worst path still runs through the
same spare (``spare_r0_5_14``), so its 1.2 ps come from the wiring around
it. A first form of the rule without the arrival key took the same tap
spares and only swapped the two BUFx6f spares, and it gave +47.1 ps.
Differences of about 1 ps are therefore within what rerouting other nets
moves.

Notes
~~~~~

- The taps' buffers are chosen before the gates on the bank's side are
  wired, so no timed path passes through two of them (``-`` in the log)
  and the trial ranks them by the arrival at their loads. The compare's
  slack through them is seen only after routing.
- The trial's slacks come from estimated wires and do not match the
  extracted ones. ``load_slew64187`` had -36 ps in the trial and 160.8 ps
  after routing, and repair_timing in the ECO saw a WNS of -123.4 ps where
  the routed layout meets. We use the trial for ranking only.
- Repair asked for BUFx6f for the last two buffers, and only two BUFx6f
  spares were left, so the trials could only choose between those two.
- Adding the three spares nearest to the driver and to the loads' centre
  as candidates (16 to 21 trials for each BUFx2) picked the same spares, so
  we left it out.
- Both builds end detailed routing with the same 13 markers among cells
  (DRT-9916), and these were not looked at.

The first build, from synthesis through revision A's layout, the ECO and
both timing reports, took 5 min 58 s at four threads. Rebuilding the ECO alone took 52 s with
the nearest spare and 45 to 53 s with the trials, so the cost of the trials
cannot be told from the run-to-run spread.

Own checks on the timed build (its DEF is byte for byte the one that
32aaa44 rebuilds):

- ``make gds-layers``: only M2 to M7 and V1 to V6 differ from revision A,
  PASS, as on RB7.
- ``make check-eco-flop``: the flag is ``spare_bank_write_127`` on
  ``clknet_leaf_79_clk``, at place 577 of chain 2, PASS.
- ``make eco-equiv``: the final netlist and the carried-back netlist (112
  cells added, 168 pins moved) are both equivalent to the patched RTL.

We did not run sign-off on either build, so its frozen check, DRC, gate
simulation and goals are still open. The scan and clock checks of revision
B were not run either.

The ECO of releases 1.0 to 1.2
------------------------------

The script finds every object by query and adds the following cells.

- The valid flag, an SDFHx1 named as synthesis names the RTL's register
  (``u_mv_bank.write_valid$_DFFE_PP_``), so that equivalence pairs the two.
- The compare: an XOR or XNOR for each bit of the key and of the mapped type,
  a NOR3 and five NOR2 that map types 28 to 31 to 0, and two levels of OR5
  down to ``repeat`` and ``no_repeat``. Each answer bit is taken from the
  copy in its buffer tree that is cheapest in arrival plus distance to the
  room.
- The gates on the bank's side. Revision A has no single insert net, because
  synthesis spread ``update & inter`` over the pointer, count and write
  register logic. We follow the bank's side of the answer's inter bit (bit
  61) instead. A net that STA shows constant once bit 61 is 0 may be forced
  to that constant on a repeat, which is what dropping the record means. The
  walk goes down such nets while they arrive before ``repeat`` and gates the
  last one, so the compare lands where the bank loop has time for it.
  Registers of other blocks keep the original nets.
- The flag's next state, from the write enable's next state, the reset, the
  sequencer's launch (the D pin of ``stage[2]``) and the frame and row start
  bits of the header.

The new cells start in the half-density room west of the MV bank. Only they
are legalised, with every other cell locked. Repair keeps revision A's cells
at their sizes and puts back any that it shifted (six on RB2, none on RB4).
The nets that gained or lost a pin (278 on RB4) lose their wires and are
routed again by incremental global routing and detailed routing (8
threads). Fill, the final report, the
SPEF and the GDS of the ``eco`` flow variant follow, copied to
``build/eco/layout/napoli_eco_final.*``.

On RB4 the flag hangs on ``clknet_leaf_39_clk``, the ungated leaf of the
bank's scan flop nearest the room (``write_register[54]``), driven by
``clkbuf_leaf_39_clk`` in both revisions, and sits just ahead of that flop in
scan chain 1. The leaf is not the one of the latest sink, so the flop does not
move the tree's worst arrival (plan, review CR-3).

Release 1.2: RB6 on L3
----------------------

RB6 was built by the release run REL3 (``make signoff`` from a clean clone of
0b8f4fb) on L3 with the same script, unedited. The answer register, whose
type and inter bits start the compare, stays on the free clock in release
1.2: gated, it was clocked 60 ps late and the compare missed setup by 81.8
ps on a trial base (``power.rst``, trial J).

- 116 cells added for the change and 4 by repair, 120 in all; no cell of
  revision A moved, resized or removed; 167 pins moved to the gates on the
  bank's side; 261 nets rerouted.
- The flag hangs on ``clknet_leaf_54_clk``, an ungated leaf driven by the same
  buffer in both revisions, just ahead of ``u_mv_bank.read_type[1]`` in scan
  chain 1.
- Worst setup into the MV bank at SS (flow): 127.4 ps before the ECO, 83.0
  ps after; the block's worst setup stays 22.2 ps and hold at FF 11.9 ps.
- The final and the carried-back netlists are equivalent to the patched RTL,
  and sign-off SIGNOFF OPEN with only the placed-instance goal open (85,682
  against 85,300), eco_instances 120 against 300.

Release 1.1: RB5 on L2
----------------------

RB5 was built by the release run REL2 (``make signoff`` from a clean clone of
5185a44) on L2, whose DEF equals the one signed off in FA1. The script found
its objects anew on the new outline and the new scan order:

.. list-table::
   :header-rows: 1

   * - Figure
     - RB4 on R7 (1.0)
     - RB5 on L2 (1.1)
   * - cells added for the change
     - 121
     - 111
   * - cells added by repair
     - 8
     - 4
   * - cells of revision A moved, resized or removed
     - 0
     - 0
   * - nets rerouted by the script
     - 278
     - 257
   * - bank loop, worst setup into the MV bank at SS (flow), before and after
     - +203.2, +11.6 ps
     - +166.1, +13.5 ps
   * - clock leaf of the new flag
     - ``clknet_leaf_39_clk``
     - ``clknet_leaf_112_clk``, ahead of ``u_mv_bank.count[106]`` in its chain

Sign-off of revision B in REL2 (excerpt ``signoff/REL2_napoli_eco.txt``)
ended SIGNOFF OPEN with 29 checks passed: frozen against L2 (115 cells
added, none moved, resized or removed; 293 nets rerouted by its count),
setup +34.6 ps and hold +12.1 ps, the carried-back netlist equivalent, gate
simulation 24 of 24, faults 13 of 13. The goals stand open: 86,609 placed
instances against 85,300, and 6.596 mW of logic and clock power against
6.48. The own checks of revision B in REL2 passed: the final netlist and the
carried-back netlist equivalent to the patched RTL, the new flop on an
ungated leaf of revision A in chain 1, scan shift on 8 chains, clock
insertion 310.7 ps and skew 36.2 ps.

Results of RB4
--------------

RB4 was built at 4f37eaf by ``make eco-sources eco-synth eco-layout`` on R7,
and judged at d54e780 (the same layout, with the carried-back synthesised
netlist below). Figures marked "flow" are the flow's own extraction and
timing (``build/eco/layout/timing_before.txt`` and ``timing_after.txt``);
the others are from sign-off run FB4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (R7)
     - Revision B (RB4)
   * - cells added for the change (flag, compare, gates, flag logic, the taps' slew buffers)
     -
     - 121
   * - cells added by repair after the change
     -
     - 8
   * - cells added, moved, resized, removed (sign-off, frozen)
     -
     - 129, 0, 0, 0
   * - ``eco_instances`` goal, added plus moved
     -
     - 129 (at most 300)
   * - nets given new pins and rerouted by the script
     -
     - 278
   * - nets rerouted in all (sign-off, frozen)
     -
     - 1,845
   * - bank loop, worst setup into ``u_mv_bank`` at SS (flow)
     - +203.2 ps
     - +11.6 ps
   * - bank loop, worst hold into ``u_mv_bank`` at FF (flow)
     - +40.4 ps
     - +40.4 ps
   * - setup WNS at SS and FF (flow)
     - +24.1, +316.8 ps
     - +11.6, +316.8 ps
   * - hold WNS at SS and FF (flow)
     - +31.7, +10.6 ps
     - +31.7, +10.6 ps
   * - setup and hold slack, sign-off
     - +35.7, +10.1 ps (F7)
     - +35.7, +10.0 ps (FB4)
   * - clock skew and slew, sign-off
     - 41.1 ps, 44.6 ps (F7)
     - 41.1 ps, 44.6 ps (FB4)
   * - own clock check, insertion and skew at SS
     - 314.5, 45.1 ps (O7)
     - 315.3, 45.7 ps (OB3)
   * - scan chains 0 to 6
     - 1,881 to 1,882 flops
     - 1,881 to 1,883 flops
   * - placed instances (sign-off)
     - 94,907
     - 95,036

The bank loop's worst path becomes the ECO's: before the ECO it ran from the
sequencer's launch into ``read_pointer[0]`` with 203.2 ps to spare, and after
it from ``answer[59]`` through the reserved-type map, the compare, the OR
levels, ``no_repeat`` and a gate into the count logic of one type::

   u_motion_update.answer[59]$_DFFE_PP_/QN     406.5
   eco_bank_reserved_type/Y (NOR3x2)           616.6
   eco_bank_differ_58/Y (XNOR2x2)              770.0
   eco_bank_no_repeat/Y (OR3x4)                947.5
   eco_bank_gate_17/Y (AND2x2)                1079.2
   u_mv_bank.count[36]$_DFFE_PP_/D            1373.4
   data required time                         1385.0
   slack (MET)                                  11.6

Sign-off's worst setup path lies elsewhere, so its setup slack is the same
as revision A's. On R7 the flow reads the worst setup below sign-off (24.1
against 35.7 ps), as it did on R3 (32.2 against 35.0 ps).

Checks of revision B
--------------------

- FB3, the whole run ``signoff run signoff/napoli_eco.toml --record -j 10``
  at 4f37eaf on RB4, with the resynthesised patched RTL as ``files.synth``:
  SIGNOFF FAIL in 36 minutes. ``gatesim`` passed 24 of 24 items and failed
  only its pending row, which the DR-24 fix had made stale ("nothing fails
  under the pending row napoli_eco:gatesim: remove the row"). ``equiv`` was
  open again, with the same 91 warp solver registers undecided against the
  resynthesis (2,174 s). Every other check passed, with the figures of FB4.
  It wrote a record, which FB4 replaced.
- Revision B's synthesised netlist. The patched RTL's resynthesis maps the
  untouched warp solver anew (its latest path moved from the solver to the
  extend unit, and 188 fewer cells), and the command's prover stops at its
  conflict limit on the solver's arithmetic. ``make eco-netlist``
  (``scripts/eco_synth_netlist.py``) writes revision A's synthesised netlist
  with the ECO carried back from the two final netlists: the 129 added cells,
  the new flop as the plain flop that synthesis maps to, and the 175 pins
  that the ECO moved. Each input of a new cell and each moved pin is traced
  back through layout's buffers and inverters to the logic cell, register or
  port that synthesis has; the script stops on anything that does not trace.
  Layout reuses synthesis's inverters in other chains (``_085526_`` inverts
  ``_006465_`` in synthesis, but sits in a chain that restores its polarity
  on R7), so the trace reads function, not names. The equivalence checker
  proves this netlist equal to the patched RTL in 7 minutes (``make
  eco-equiv``), and a copy of it with ``no_repeat`` made a NOR ends
  ``NOT-EQUIVALENT (exit 1)`` in 2.5 minutes (``make eco-equiv-fails``). With
  it as ``files.synth``, sign-off's ``equiv`` passed in 46 s. Two other bad
  copies were probed by hand: an AND made an OR on ``eco_bank_gate_0``, whose
  only reader takes the same condition on another pin, was proved equivalent,
  rightly; an inverted compare term (``eco_bank_differ_0``) had no answer
  after 8 minutes and was stopped, and a second run at eight threads ended
  ``INCONCLUSIVE (exit 2)`` after 43 minutes.
- FB4, the whole run ``signoff run signoff/napoli_eco.toml --record -j 10``
  at d54e780 on RB4: **SIGNOFF PASS** in 36 minutes, recorded in
  ``signoff.csv``. Excerpt: `signoff/FB4.txt`, worst paths:
  `signoff/FB4_worst_paths.txt`::

     PASS  frozen       9 of 9 items passed
     PASS  equiv        6 of 6 items passed
     PASS  gatesim      24 of 24 items passed
     PASS  rtl          7 of 7 items passed
           note: not a full proof: 878 of 42352 compare points rest on 20000 random cycles
     PASS  drc          3 of 3 items passed
           note: the deck ran on 114 of the die's 570 windows; --seed draws others
     PASS  goals        3 of 3 items passed
     SIGNOFF PASS napoli_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  Figures: setup +35.7 ps at SS, hold +10.0 ps at FF, skew 41.1 ps, clock
  slew 44.6 ps, port registers within 28 ps of the mean arrival, IR drop
  2.49%, power 73.5 mW, bench list interval 16, mutants 93.3% and 100% in
  control logic, coverage 100% and 99.2%, ``eco_instances`` 129.
- OB3, the own checks on RB4 (``make eco-equiv check-eco-flop
  check-eco-flop-fails check-eco-scan check-eco-scan-fails check-eco-clock``
  at 4f37eaf, and ``eco-equiv eco-equiv-fails`` at dd72c99):

  - equivalence checker: the final netlist equivalent to the patched RTL in
    2 minutes, the carried-back netlist in 7; the bad copy not equivalent
  - the flag on ungated leaf ``clknet_leaf_39_clk`` of revision A, in chain 1
    at place 1,234; the copy with a stray clock fails
  - scan shift: PASS on all 8 chains, 1,881 to 1,883 flops on chains 0 to 6;
    the cut chain fails
  - clock check: 315.3 ps insertion and 45.7 ps skew at SS (revision A on
    R7: 314.5 and 45.1), PASS

RB3, the ECO on R5, added 128 cells; its whole run was stopped when R5 gave
way to R7 (the presetn port buffer, runs/closure.rst).

Runs on R3 and R4
-----------------

These runs came before the DR-24 fix and the carried-back synthesised
netlist. What they left open (gatesim from one random start, equiv against
the resynthesis, the record) was settled by FB3 and FB4 above, and the
pending rows they name are gone.

Results of RB2
~~~~~~~~~~~~~~

Layout RB2 was built at e3aa888, and rebuilt at 343b97a and 1f22d37 with an
equal netlist. All figures below are from RB2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (R3)
     - Revision B (RB2)
   * - cells added (flag, compare, gates, flag logic)
     -
     - 109
   * - slew and load buffers added
     -
     - 27
   * - cells moved, removed, resized
     -
     - 0, 0, 0
   * - nets given new pins, rerouted by the script
     -
     - 283
   * - nets rerouted in all (frozen check)
     -
     - 923
   * - bank loop, worst setup into ``u_mv_bank`` (SS)
     - +226.3 ps
     - +12.0 ps
   * - bank loop, worst hold into ``u_mv_bank`` (FF)
     - +38.6 ps
     - +38.6 ps
   * - setup WNS, SS and FF (flow's extraction)
     - +32.2, +287.1 ps
     - +12.0, +287.1 ps
   * - hold WNS, SS and FF (flow's extraction)
     - +27.7, +10.6 ps
     - +27.7, +10.6 ps
   * - setup and hold slack, sign-off
     - +35.0, +9.7 ps (F3)
     - +33.4, +9.7 ps (E3)
   * - scan chains 0 to 6
     - 1,881 to 1,882 flops
     - 1,881 to 1,883 flops

The worst bank path now runs from ``answer[48]`` through its XOR, the OR
levels, ``no_repeat`` and a gate into the count logic of one type::

   load_slew23839/Y (BUFx2_ASAP7_75t_L)        531.1
   eco_bank_differ_48/Y (XOR2x2_ASAP7_75t_R)   735.1
   eco_bank_no_repeat/Y (OR3x4_ASAP7_75t_SL)   965.7
   eco_bank_gate_16/Y (AND2x2_ASAP7_75t_SL)   1113.3
   u_mv_bank.count[21]$_DFFE_PP_/D            1391.7
   data required time                         1403.7
   slack (MET)                                  12.0

Checks of RB2
~~~~~~~~~~~~~

- Sign-off subset E3, ``signoff run signoff/napoli_eco.toml --only
  layout,timing,frozen,goals --out build/signoff/eco-e3 -j 4`` on RB2::

     PASS  placement, grid, frozen, parasitics, electrical, slack, corners,
           routing, macros, power, ir, constrained, exceptions, clocks, sdc
     ERROR goals        2 of 3 items passed
           error bench_list_interval_cycles: this run measured no figure bench_list_interval_cycles
     figures: ... setup_slack_ns=0.033447 hold_slack_ns=0.009651 ... eco_instances=136

  The goal that errs is the bench's interval, which the subset does not run.
  ``eco_instances`` (cells added plus moved) is 136 against 300.
- Sign-off subset E4, ``--only size,structure,crossings,equiv,rtl --out
  build/signoff/eco-l1`` on RB2::

     PASS  size, structure, crossings
     PASS  rtl          7 of 7 items passed
           note: not a full proof: 879 of 42346 compare points rest on 20000 random cycles
     ERROR equiv        5 of 6 items passed
           error registers: 91 of 13329 registers' next states are undecided: u_warp_unit.u_solver.centred_xx[10], ...

  All 91 undecided registers lie in the warp solver, which the ECO does not
  touch. The final netlist keeps revision A's solver, and the resynthesis of
  the patched RTL (``files.synth``) mapped its arithmetic differently, so the
  two are not proved equal within the check's time. ``rtl`` compares the same
  netlist with the patched RTL and passes, as it did for revision A in F3.
- Equivalence EQ1 of the final netlist with the patched RTL (``make
  eco-equiv``): equivalent, in about 25 minutes. A first attempt with the
  default budget of 1,200 s ended without an answer.
- Own check OB1 (``make check-eco-flop``): the flag hangs on a leaf of
  revision A driven by a clock buffer from ``clk`` and is on chain 2. The
  check fails on a copy with the flag's clock on a stray net
  (``check-eco-flop-fails``).
- Scan shift OB1 (``make check-eco-scan``): 96 of 96 bits on each of the 8
  chains. The QN-only flag makes chain 2 inverting (1,885 inversions on 1,883
  flops, against 1,884 on 1,882 in revision A), and the expectation follows
  the traced chain. The cut chain fails as before (``check-eco-scan-fails``).
- Gate simulation of the bench on the final netlist with the simulator, from
  random starts: runs ``eco``, ``bank``, ``resets`` and ``workload`` pass with
  the revision B model; ``eco`` fails on revision A's netlist, as it must.

Earlier runs
~~~~~~~~~~~~

RB1 (35eb5f3) met timing but failed two sign-off subsets. E1 stopped in
netlist reading, because every new cell shared its name with its output net.
Nets now take an ``_out`` suffix. E2 found four cells of revision A shifted by
one or two sites, which timing repair had moved to make room for buffers
although they were kept from resizing, and 13 slew misses on the header bits
that fed the flag logic from far away. Revision A's cells are now put back
after repair, the flag logic takes tapped copies, and repair of slew and load
runs again after the last new cell.

Not run
~~~~~~~

The whole sign-off of revision B, DRC and LVS on its GDS, the bench with
``eco/bench.patch`` (not committed yet, so the runs above used a local copy
of the model with ``REVISION_B`` set) and gatesim under the sign-off command.
The ``equiv`` check stays open on the warp solver's registers, as above.

Whole sign-off FB1 and own checks OB1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 60ab9ba, ``make eco-sources eco-synth eco-layout`` rebuilt RB2 in the
main build from R4, with a final DEF equal byte for byte to the one above.
``signoff run signoff/napoli_eco.toml -j 4`` then ran whole on it, in 49
minutes::

   OPEN  equiv        5 of 6 items passed, 2198 s
   FAIL  gatesim      12 of 24 items passed, 2198 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for napoli_eco: run once with --record, and commit it
   SIGNOFF FAIL napoli_eco (not signed off): 27 passed; failed: gatesim, record; open: equiv; not applicable: antenna, rebuilt, levels, faults

Every other check passed, frozen and goals among them: setup +33.4 ps at SS,
hold +9.7 ps at FF, skew 42.6 ps, clock slew 44.0 ps, port registers within
28 ps of the mean arrival, IR drop 2.49%, power 73.5 mW, bench list interval
16, mutants 93.3% and 100% in control logic, coverage 100% and 99.2%, DRC no
marker on 114 windows, ``eco_instances`` 136 (cells added 136, moved,
resized and removed 0, nets rerouted 923). Excerpt: `signoff/FB1.txt`, worst
paths: `signoff/FB1_worst_paths.txt`.

- ``gatesim``: every run fails on the resynthesised netlist from random start
  3, each at the first read of ``STATUS``, where bit 2 (a pending set
  waiting) reads 1 against 0::

     MISMATCH run apb seed 1 time 287345: apb read 0x024 data expected 0x00000000 (mask 0xffffffff) seen 0x00000004

  The final netlist passes all twelve runs from every start. Both netlists
  hold the same configuration registers. The fault is in the RTL: the
  simulator ran the bench's ``apb`` run on the RTL from 30 random power-up
  states (now ``make check-powerup``), and start 18 fails with the same
  line. A probe of that start showed ``request`` powered up as 1, the
  ``pclk`` side's reset acting at 17.3 ns and clearing ``request`` only at
  the next ``pclk`` edge (27.3 ns), and the ``clk`` side leaving reset at
  20.6 ns and copying at 21.8 ns, which marks the set waiting. The RTL is
  revision A's, so revision A has the same fault; its netlists passed their
  draws because their power-up values differ. It stays open in
  signoff/pending until the RTL is fixed (DR-24).
- ``equiv``: as in E4, 91 registers of the untouched warp solver stay
  undecided against the resynthesis; open in signoff/pending as a fault of
  the command's prover. The equivalence checker proves the final netlist
  equal to the patched RTL (OB1).
- ``record``: no recorded figures exist for ``napoli_eco`` yet. The run
  was not recorded, since it failed.

OB1, the own checks on the same files (``make eco-equiv check-eco-flop
check-eco-flop-fails check-eco-scan check-eco-scan-fails check-eco-clock``):

- equivalence checker: final netlist equivalent to the patched RTL, in about
  14 minutes
- new flop on ungated leaf ``clknet_leaf_46_clk`` of revision A, in chain 2
  at place 700; the copy with a stray clock fails
- scan shift: PASS on all 8 chains, 1,881 to 1,883 flops on chains 0 to 6;
  the cut chain fails
- clock check on the routed layout: 334.1 ps insertion and 45.0 ps skew
  (revision A: 333.7 and 44.6), PASS

``make views views-fails`` at 60ab9ba built and checked the views of both
revisions (V3), with the figures of V1 and V2.
