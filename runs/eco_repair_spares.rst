Repair buffers on spares
------------------------

Revision B lets repair add buffers only, from the pool's buffer types, and
each buffer that repair adds is then taken over by a free spare and deleted.
Up to 355a62a the spare was the free one of the buffer's type nearest to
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
rebuilt from synthesis at 748390d. The nearest-spare build (355a62a)
reproduces RB7's flow figures: 112 spares, ``repeat`` at 1,095.3 ps, bank
loop +162.7 ps before the ECO and +45.0 ps after it. The timed build is
caf5170. Rows from ``repair_spares.txt``, nearest and then timed:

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
     - Nearest (355a62a)
     - Timed (caf5170)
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
both timing reports, took 5 min 58 s at four threads. Rebuilding the ECO alone took 52 s with the
nearest spare and 45 to 53 s with the trials, so the cost of the trials
cannot be told from the run-to-run spread.

Own checks on the timed build (its DEF is byte for byte the one that
caf5170 rebuilds):

- ``make gds-layers``: only M2 to M7 and V1 to V6 differ from revision A,
  PASS, as on RB7.
- ``make check-eco-flop``: the flag is ``spare_bank_write_127`` on
  ``clknet_leaf_79_clk``, at place 577 of chain 2, PASS.
- ``make eco-equiv``: the final netlist and the carried-back netlist (112
  cells added, 168 pins moved) are both equivalent to the patched RTL.

We did not run sign-off on either build, so its frozen check, DRC, gate
simulation and goals are still open. The scan and clock checks of revision
B were not run either.
