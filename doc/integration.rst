Integration notes
=================

napoli is one hard block per decoder core, so the media chip places two
copies. Each copy is a flat ASAP7 layout of 184.334 by 292.342 um (REL7)
with a clock tree, power grid and scan chains of its own. The block comes
in two speed grades from one RTL, 850 MHz (1.176 ns) and 950 MHz
(1.052 ns), and each grade in revision A and revision B. The 950 MHz grade
drops into the 850 MHz grade's place, with the same outline, pins, macros
and grid. These notes give what the core integrator receives and what the
core must provide around the block. Port behaviour is in the interface
specification.

Release 1.4 (9b2dd46) released the 850 MHz grade, and release 1.5
(a4c4d00) adds the 950 MHz grade. The release run REL7 built and signed off
all four layouts from a clean clone of a4c4d00, with no stop and no step
done by hand. L5's final DEF is release 1.4's byte for byte, and L6's and
RB9's equal those of the candidate run REL6 (badac5e), which failed the
grade's faults groups on two generated fault entries since mended. Every
figure below names its run.

.. list-table::
   :header-rows: 1

   * - Grade
     - Revision
     - Layout
     - Sign-off in REL7
   * - 850 MHz
     - A
     - L5
     - OPEN, 28 checks passed, faults 10 of 10, the placed-instance goal
       open (a pending row), as in release 1.4
   * - 850 MHz
     - B
     - RB8
     - OPEN, 29 checks passed, faults 13 of 13, the placed-instance goal
       open
   * - 950 MHz
     - A
     - L6
     - PASS, 29 checks passed, faults 10 of 10
   * - 950 MHz
     - B
     - RB9
     - PASS, 30 checks passed, faults 13 of 13

Hand-off views
--------------

``make views`` builds the views of both revisions of the 850 MHz grade in
``build/views/`` from the routed layouts and checks that each one reads.
``make views GRADE=950`` does the same for the 950 MHz grade in
``build/g950/views/``. ``make signoff`` builds both and then runs ``make
drop-in``, which compares the 950 MHz grade's abstract with the 850 MHz
grade's. The views are build results and are not committed.

Both grades use the same file names, each in its own folder, and revision
B's files carry ``_eco`` after the design name. The 950 MHz grade's revision
B abstract, for example, is ``build/g950/views/napoli_eco.lef``.

.. list-table::
   :header-rows: 1

   * - View
     - Revision A (L5, L6)
     - Revision B (RB8, RB9)
     - Made by
   * - layout
     - ``napoli.gds``
     - ``napoli_eco.gds``
     - the flow's GDS merge of the final layout
   * - abstract
     - ``napoli.lef``
     - ``napoli_eco.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
   * - timing model, slow corner
     - ``napoli_slow.lib``
     - ``napoli_eco_slow.lib``
     - ``write_timing_model``, one session a corner
   * - timing model, fast corner
     - ``napoli_fast.lib``
     - ``napoli_eco_fast.lib``
     - ``write_timing_model``, one session a corner
   * - constraints
     - ``napoli_func_slow.sdc``, ``napoli_func_fast.sdc``,
       ``napoli_shift_slow.sdc``, ``napoli_shift_fast.sdc``
     - ``napoli_eco_func_slow.sdc`` and the other three with ``_eco``
     - ``scripts/standalone_sdc.py`` from the grade's own constraints
   * - netlist with scan
     - ``napoli.v``
     - ``napoli_eco.v``
     - the final netlist, 8 scan chains
   * - parasitics
     - ``napoli.spef``
     - ``napoli_eco.spef``
     - the flow's extraction of the routed layout

The cell is ``napoli`` in every view of both grades, and the model
libraries are named ``napoli_slow`` and ``napoli_fast`` (``napoli_eco_slow``
and ``napoli_eco_fast``) in both grades. The core must therefore take all
its views from one grade's folder. In REL7 each GDS file is about 153 MB
(850 MHz) or 167 MB (950 MHz), each parasitics file 172 to 198 MB, each
netlist about 12 MB, each model about 2.5 MB and each abstract 156 kB.

The checks load the abstract in a fresh OpenROAD session and the GDS in
KLayout with the abstract's outline, read each model into OpenSTA, and read
each constraint file against the netlist, where any message fails the target.
The abstract, the GDS labels and both models carry exactly the 1,009 ports of
the netlist, and revision B's abstract must equal revision A's. Each model
is also timed in a top that holds one instance of it, under the same
constraints as the layout, and every port's worst setup and hold slack must
match the routed layout's within 3 ps. REL7 built and checked the views of
all four layouts inside ``make signoff``. Over the 1,958 port slacks of
each model, those of L5 and RB8 matched within 1.06 ps and those of L6 and
RB9 within 0.95 ps. In both grades the largest difference is a setup slack
at the slow corner.

In REL7 the 950 MHz grade's abstract had the size (184.334 x 292.342 um) and
the 1,011 pins of the 850 MHz grade's, each with the same direction, layer
and shapes, and a copy with ``tmv_valid`` moved failed the compare.

Outline and pins
----------------

Signal pins are 0.024 by 0.084 um on the 48 nm tracks that M4 and M5 share.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports, in order along the edge
   * - west
     - M4
     - 777
     - ``lst_data`` from the south end, the list handshakes, ``sel_``, then
       ``hdr_`` at the north end
   * - north
     - M5
     - 130
     - ``tmv_valid``, ``tmv_ready``, ``tmv_data``, within 30 um of the
       edge's middle
   * - south
     - M5
     - 102
     - ``presetn``, ``pclk``, APB, ``scan_en``, ``scan_in``, ``scan_out``
       from the west, then ``rst_n`` and ``clk`` at the southeast corner
   * - east
     -
     - 0
     -

The floorplan spreads the west pins from 2 um above the bottom edge to 2 um
below the top edge and the south pins from 10 um inside each corner, and
puts ``clk`` 2.004 um and ``rst_n`` 3.444 um west of the southeast corner,
where the core's clock spine ends. The pins' coordinates on release 1.4's
outline are not recorded, but the drop-in compare found every pin of L6 in
the place of L5's (REL7). The abstract obstructs every layer from M1 to M9
over the whole outline, so no core wire crosses the block.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9, nine straps each, 1.6 um wide at a pitch
of 20 um (18 M9 pin shapes in the layer reports of both grades, REL7). The
``VDD`` straps are centred at x = 8.76 + 20k um and the ``VSS`` straps at
x = 6.16 + 20k um (k = 0 to 8), as sign-off's power sources give them.
``make signoff`` checks those sources against each grade's final DEF before
its sign-off, so both grades have the same straps (REL7). The straps' ends
on release 1.4's outline are not recorded. The models have no supply pins.

The drop figures hold only if the core's grid joins every strap at least
every 50 um along it. Sign-off holds the supplies at those points (y = 25,
75 and so on up to 275 um, 54 points a rail) and judges the static drop
against the specification's 3% a rail. The core's drop down to the M9 straps
comes on top and must be budgeted at the core level.

.. list-table:: Static IR drop, REL7
   :header-rows: 1

   * - Layout
     - Drop
   * - L5
     - 2.54% (17.81 mV)
   * - RB8
     - 2.54% (17.81 mV)
   * - L6
     - 2.75% (19.23 mV)
   * - RB9
     - 2.75% (19.24 mV)

Clocks and insertion delay
--------------------------

``clk`` runs at 1,176 ps in the 850 MHz grade and at 1,052 ps in the 950 MHz
grade. ``pclk`` runs at 100 MHz in both and is asynchronous to ``clk``. Both
are rising-edge clocks. In the ``shift`` mode both run at 10 ns with
``scan_en`` held at 1.

The models carry the clock insertion delay as clock tree path arcs, so the
core balances its own sinks to the block's pin arrival plus that delay. The
port budgets count from the mean arrival at the block's registers with the
constraints' driver (``BUFx2_ASAP7_75t_R``) on the clock port. The table
gives sign-off's mean arrivals, with that driver and sign-off's own
extraction, and the spread of the port registers around the mean, which may
be at most 5% of the ``clk`` period.

.. list-table:: Mean clock arrival at the registers, sign-off REL7
   :header-rows: 1

   * - Layout
     - ``clk``, slow (ps)
     - ``clk``, fast (ps)
     - ``pclk``, slow (ps)
     - ``pclk``, fast (ps)
     - ``clk`` port registers from the mean, slow (ps)
   * - L5
     - 291.14
     - 189.48
     - 103.67
     - 70.79
     - 19.9 (58.8 allowed)
   * - RB8
     - 291.21
     - 189.52
     - 103.67
     - 70.79
     - 19.9 (58.8 allowed)
   * - L6
     - 297.62
     - 196.95
     - 88.58
     - 58.81
     - 18.4 (52.6 allowed)
   * - RB9
     - 297.77
     - 197.04
     - 88.58
     - 58.81
     - 18.2 (52.6 allowed)

The ``pclk`` port registers lie within 2.6 ps of their mean at every
corner. Sign-off read a ``clk`` skew of 39.1 ps (L5), 39.0 ps (RB8),
52.2 ps (L6) and 52.4 ps (RB9) at the slow corner. The own clock check in
REL7 read an insertion delay and skew of 313.0 and 41.9 ps on L5 and 329.1
and 51.2 ps on L6, against 330 and 65 ps.

The models and the standalone constraint files take their mean arrival from
the views' own timing on the flow's extraction, not from sign-off's, and
each constraint file states the arrival that it used in a comment. The
models carry the insertion delay for an ideal edge, without the driver, in
their clock tree path arcs, whose minimum and maximum the table gives.

.. list-table:: Clock arrival of the views, REL7
   :header-rows: 1

   * - Layout
     - ``clk`` mean, slow (ps)
     - ``clk`` mean, fast (ps)
     - ``pclk`` mean, slow (ps)
     - ``pclk`` mean, fast (ps)
     - ``clk`` tree path arcs, slow (ps)
     - ``clk`` tree path arcs, fast (ps)
   * - L5
     - 290.06
     - 187.54
     - 100.23
     - 67.87
     - 249.0 to 303.0
     - 165.3 to 197.2
   * - RB8
     - 290.17
     - 187.60
     - 100.23
     - 67.87
     - 249.2 to 303.0
     - 165.4 to 197.5
   * - L6
     - 296.14
     - 194.88
     - 87.45
     - 57.65
     - 258.5 to 320.4
     - 171.6 to 214.8
   * - RB9
     - 296.33
     - 194.99
     - 87.45
     - 57.65
     - 258.5 to 320.6
     - 171.6 to 214.9

The ``pclk`` arcs run from 82.8 to 89.8 ps (slow) and 57.6 to 63.7 ps (fast)
in the 850 MHz grade, and from 70.4 to 76.5 ps and 49.4 to 53.2 ps in the
950 MHz grade.

We give one model for each corner because a session with both corners loaded
gives the fast model the slow corner's clock-to-output times, which hides hold
misses at the top. The models are written from constraints without
``set_driving_cell``, since a driver on the clock port would be counted into
every arc. Their arcs are not derated, so the core must apply the block's 5%
cell and net derates, early and late, as the block's constraints do.

Port budgets
------------

A budget is the time that the outside may use on a port's path, counted from
the mean clock arrival at the block's registers. A ``-min`` of 0 leaves the
hold margin to the block. Both grades have the same budgets, so the 950 MHz
grade leaves the block 124 ps less on each ``clk`` port path.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` budget (ps)
     - ``shift`` budget (ps)
   * - ``hdr_``, ``sel_``, ``lst_``
     - ``clk``
     - 470
     - 2,000
   * - ``tmv_``
     - ``clk``
     - 590
     - 2,000
   * - ``apb_``
     - ``pclk``
     - 5,000
     - 2,000
   * - ``scan_in``, ``scan_out`` of chains 0 to 6
     - ``clk``
     - 470
     - 2,000
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 5,000
     - 2,000

The project's constraints set the budgets against a register nearest the mean
arrival at run time. The standalone files state them as numbers from the edge
at the clock pin, with propagated clocks. An input delay is the budget plus
the mean arrival with the driver, and an output delay is the budget minus it.
A parser input thus gets ``-max`` 470 ps plus the arrival and ``-min`` the
arrival, and a parser output ``-max`` 470 ps minus the arrival and ``-min``
its negative. The arrival differs by corner, so each mode has one file for
each corner, to be read with the model of the same corner.

Resets
------

- ``rst_n`` (``clk``) and ``presetn`` (``pclk``) are asynchronous and active
  low, and each feeds only a two-flop synchronizer in its own domain. Either
  can be asserted alone.
- Inside the block the wire from each reset port to its first stage is bounded
  to one ``clk`` period (1,176 or 1,052 ps) by ``set_max_delay
  -ignore_clock_latency``, with no hold check.
- The models leave out exceptions with ``-to`` or ``-through``, so their reset
  arcs are setup checks that do not carry that bound. The core must bound its
  reset wires with a ``set_max_delay`` of its constraints and not rely on the
  model for them. In REL7 the slow models give ``rst_n`` 1,080.0 ps of setup
  slack on L5 and 864.1 ps on L6, where the layout keeps 807.4 and 618.5 ps
  under its bound, and ``presetn`` 982.6 and 974.5 ps against 889.8 and
  897.7 ps.

Power
-----

All figures are from sign-off REL7 at the typical corner, on the bench's
workload at each grade's period (9,000 ns at 1.176 ns, 8,000 ns at
1.052 ns), with activity from a run without cell delays, so glitch power is
left out. The macros' power is only what their Liberty states, so it and the
total are estimates.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - L5
     - RB8
     - L6
     - RB9
   * - SRAM macros (estimate)
     - 66.98
     - 66.98
     - 72.59
     - 72.59
   * - registers
     - 1.969
     - 1.969
     - 2.224
     - 2.224
   * - clock tree and clock gates
     - 2.190
     - 2.192
     - 2.557
     - 2.561
   * - other logic
     - 1.472
     - 1.476
     - 1.866
     - 1.873
   * - logic and clock (goal 6.17 mW at 850 MHz, 6.90 mW at 950 MHz)
     - 5.631
     - 5.637
     - 6.648
     - 6.658
   * - total (estimate)
     - 72.61
     - 72.62
     - 79.24
     - 79.25

Per cycle the logic and clock take 6.62 pJ at 850 MHz and 6.99 pJ at
950 MHz (L5 and L6, REL7).

Revision A and revision B
-------------------------

The revisions differ only in the MV bank insert of the interface
specification. Revision B adds a valid flag to the bank's write register and
does not insert a record whose vector key and type equal those of the write
register while the flag is set. In both grades it is a metal-only change:
revision A carries spare cells, and revision B's ECO wires some of them into
the compare, the flag and the gates beside the MV bank's write register and
beside its count and pointer registers. Sign-off's frozen check, with the
base layers, ports, clock tree, pins, pin order, outline, M8 and M9 held,
counted no cell added, removed, resized or moved in either grade (REL7).

.. list-table::
   :header-rows: 1

   * - Revision B
     - Base
     - Spares taken
     - Nets rerouted
     - Run
   * - RB8
     - L5
     - 124
     - 487
     - REL7 (a4c4d00)
   * - RB9
     - L6
     - 129
     - 490
     - REL7 (a4c4d00)

Fill is unchanged, so the two revisions of a grade share every base mask.
The outline, pins, macros, power grid and clock tree stay as they are. Both
revisions have the same ports and budgets, and revision B has one ``clk``
register more (13,331 against 13,330), the flag, which is a spare flop of
revision A. Revision B's mean ``clk`` arrival is within 0.2 ps of revision
A's in both grades (table above).

A layer-by-layer XOR of the two GDS files of a grade (``make gds-layers``)
finds them different in these layers only, which is the mask list of a
revision B spin:

.. list-table::
   :header-rows: 1

   * - GDS layer
     - Name
     - 850 MHz, L5 and RB8 (REL7)
     - 950 MHz, L6 and RB9 (REL7)
   * - 20/0, 30/0, 40/0, 50/0, 60/0, 70/0
     - M2, M3, M4, M5, M6, M7
     - differ
     - differ
   * - 21/0, 25/0, 35/0, 45/0, 55/0, 65/0
     - V1, V2, V3, V4, V5, V6
     - differ
     - differ

Active, gate, local interconnect, V0, M1, the Vt layers, V7, M8 and M9 are
equal. M1 holds 116 shapes more in RB8 than in L5 and 122 more in RB9 than
in L6, with no area of difference. This is a report for the mask list, not
a sign-off check.

Spare cells
-----------

The spare cells stay in revision B for the next change. Each input is tied
low through a TIELO cell of its group and each output is open. A spare is
free while its inputs other than a flop's clock and scan pins are on a tie
net (``spare_<group>_tie<n>_lo``). The spare flops are SDFHx1 on free
``clk`` leaves and in the scan chains, with their data inputs tied, so that a
change that takes one needs no new clock net or chain. The 850 MHz grade's
spares are RVT. The 950 MHz grade's spare gates and buffers are SLVT, so
that the bank compare is as fast as revision A's own logic, and its spare
flops are RVT. L5 holds 1,016 spares and ties and L6 1,039 (REL7).

The table gives L5's groups as ``make spare-report`` listed them in REL7,
with centres in um from the die's lower left.

.. list-table::
   :header-rows: 1

   * - Group
     - Centre
     - Cells
     - Types
   * - ``bank_count``
     - 136.8, 116.4
     - 106 (ties included)
     - AND2x2 22, BUFx2 10, BUFx3 6, BUFx4f 8, BUFx5 2, BUFx6f 12, NOR2x1 10, NOR3x1 4, OR2x2 6, OR3x1 2, OR5x1 2, XNOR2x2 10
   * - ``bank_room``
     - 22.6, 127.8
     - 72 (ties included)
     - BUFx2 4, HB1xp67 1, NAND2x1 1, NOR2x1 4, NOR3x1 1, OA21x2 1, OR3x1 1, OR5x1 8, SDFHx1 1, XNOR2x2 18, XOR2x2 24
   * - ``bank_write``
     - 31.6, 166.7
     - 194 (ties included)
     - AND2x2 10, BUFx2 8, BUFx4f 8, BUFx6f 12, HB1xp67 1, NAND2x1 3, NOR2x1 8, NOR3x1 5, OA21x2 1, OR2x2 8, OR3x1 5, OR4x1 2, OR5x1 20, SDFHx1 1, XNOR2x2 48, XOR2x2 32
   * - 28 regional groups
     - ``r0_0`` (25.8, 22.2), ``r0_1`` (23.1, 60.5), ``r0_2`` (20.2, 97.7), ``r0_3`` (16.7, 143.2), ``r0_4`` (24.0, 182.4), ``r0_5`` (24.1, 221.3), ``r0_6`` (21.5, 247.6), ``r1_0`` (59.3, 21.1), ``r1_1`` (60.2, 48.5), ``r1_2`` (71.5, 96.1), ``r1_3`` (75.6, 138.6), ``r1_4`` (71.5, 177.3), ``r1_5`` (57.3, 226.2), ``r1_6`` (55.2, 246.1), ``r2_0`` (99.5, 22.4), ``r2_1`` (91.0, 53.9), ``r2_2`` (85.5, 98.2), ``r2_3`` (85.4, 138.7), ``r2_4`` (85.0, 176.2), ``r2_5`` (93.8, 226.9), ``r2_6`` (89.3, 243.1), ``r2_7`` (97.9, 287.2), ``r3_0`` (127.1, 18.1), ``r3_1`` (125.2, 45.1), ``r3_2`` (137.2, 113.2), ``r3_3`` (140.2, 138.8), ``r3_4`` (139.0, 179.6), ``r3_5`` (138.8, 207.7)
     - 23 each (3 ties included)
     - the regional set below

Each regional group holds 2 SDFHx1, 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2,
XOR2x2, XNOR2x2, OA21x2, AOI22x1, 2 INVx2, 2 BUFx2, 2 BUFx4f, BUFx6f and
HB1xp67, and three TIELO cells.

REL7's spare report gives L6 the same three bank pools (106, 72 and 194
cells with their ties) and 29 regional groups of 23, ``r0_0`` to ``r3_6``,
of which ``r3_6`` (133.1, 255.7) is new. The grade holds the bank's write,
count and pointer registers in one region at the top edge of the MV bank's
macro column, and the ``bank_write`` and ``bank_count`` pools are placed at
those registers' centres (plan, Speed grade), at (31.3, 169.5) and (31.4,
196.5). ``bank_room`` stays at (22.6, 127.8), and ``make spare-report
GRADE=950`` lists the places of the regional groups.
The spares that revision B took are listed by the ECO in
``build/eco/layout/eco_spares.txt`` and
``build/g950/eco/layout/eco_spares.txt``.

Placed instances of the 950 MHz grade
-------------------------------------

L6 places 91,304 instances against L5's 87,765, that is 3,539 more in the
same core (REL7). We classed the cells of a build of each grade by the
step that added them with ``make size`` at 36e84d0, which runs
``scripts/size_by_class.py`` on the synthesized netlist and the final DEF
and ``scripts/repair_breakdown.py`` on the final netlist. It was run with
``-o`` on the final DEF, since the work tree's flow files are newer than
the build and make would otherwise lay it out again.

The 950 MHz side is the build of trial A5 on seed 1, whose final DEF is
L6's (REL7) byte for byte. The 850 MHz side is REL7's own build of the
850 MHz grade at a4c4d00, whose final DEF is L5's and so release 1.4's byte
for byte. On
both builds the counts of timing buffering, electrical repair, hold cells,
port buffers and clock tree equal those of the power breakdowns of L5
(REL5A, 272b489) and L6 (REL6, badac5e).

.. list-table:: Placed instances by the step that added them
   :header-rows: 1

   * - Cause
     - L5
     - L6
     - L6 less L5
   * - from synthesis, after repair removed or remapped some
     - 74,588
     - 75,305
     - +717
   * - timing buffering (``rebuffer``)
     - 4,334
     - 6,783
     - +2,449
   * - electrical repair (``load_slew``)
     - 3,987
     - 4,167
     - +180
   * - cells remapped by repair, and three other repair buffers in L6
     - 189
     - 625
     - +436
   * - hold cells
     - 1,305
     - 1,187
     - -118
   * - clock tree
     - 1,365
     - 1,229
     - -136
   * - port and scan port buffers
     - 981
     - 969
     - -12
   * - spares and ties
     - 1,016
     - 1,039
     - +23
   * - placed instances
     - 87,765
     - 91,304
     - +3,539

Repair accounts for most of the difference. Its three classes add 3,065
cells, 2,449 of them timing buffering, which grows by 1,599 cells in trees
driven by logic and by 565 in trees driven by the candidate stack's
registers. Synthesis at 1.052 ns gives 1,125 cells more (75,830 against
74,705, REL7), but repair removed or remapped 525 of L6's synthesized cells
against 117 of L5's, so 717 more reach the layout as synthesis made them.
L6 has 118 hold cells and 136 clock tree cells fewer than L5, and one
regional spare group more (``r3_6``, 23 cells with its ties).

Rules the core must keep
------------------------

- Inter prediction must take both beats of each list without waiting for the
  parser's answer for that block. Otherwise the pair deadlocks.
- The parser answers each block once, after it has taken beat 1, in block
  order.
- Configuration is applied once per frame: write the registers, write
  ``APPLY``, poll ``STATUS`` until bit 2 reads 1, then send the frame's first
  header. After a reset of ``clk`` alone, apply again.
- The projection unit sends fields in order, one for each block that starts a
  superblock in a frame whose active set enables temporal candidates. A field
  may arrive while an earlier frame still runs.
- ``scan_en`` is held at 0 in functional use.

Known limits
------------

- The 950 MHz grade's tree meets its bounds of 350 and 80 ps on all three
  draws of global placement since the late clock branches of a4c4d00
  (trial A9), but seed 3 keeps only 4.3 ps of the insertion bound (345.7 ps,
  skew 58.3 ps, speed grade record, Late clock branches). L6 is seed 1
  (329.1 and 51.2 ps).
- The SRAM macros have typical views only. The block's constraints give them
  twice the derate (10%). ``make views`` marks any figure of a model that
  rests on a macro path as an estimate, in the model's header and in the
  pin's group. REL7's eight models time no port to or from an SRAM and set
  no minimum period by an SRAM path, so none carries the mark. The macros'
  power is an estimate.
- The kit ships no layout for the macros. They are empty cells in the GDS,
  and the chip's GDS will need their layout from elsewhere.
- DRC was run on windows drawn by seed, 114 of the 570 tiles a draw, on
  each revision's final GDS, and no recorded draw found a marker. The
  850 MHz grade's draws of release 1.4 cover 325 tiles of L5 (57.0%) and
  every tile that holds a spare RB8 takes (REL5 and later draws). In the
  950 MHz grade, REL7's draw and six more on RB9's geometry (DB15) cover
  315 tiles of RB9 (55.3%) and all 13 tiles that hold a spare RB9 takes.
  REL7's draw and three more on L6's geometry (DA15) cover 262 tiles of L6
  (46.0%). Not every tile was drawn.
- LVS traced the GDS's metal and vias to the cells' pins and compared nets
  only. The kit has no device extraction, and the macros were black boxes
  taken as their LEF pins.
- There is no model at the typical corner, and the models give the clock
  ports no supply pins.
