Integration notes
=================

napoli is one hard block per decoder core, so the media chip places two
copies. Each copy is a flat ASAP7 layout with a clock tree, power grid and
scan chains of its own. The block comes in two speed grades from one RTL,
850 MHz (1.176 ns) and 950 MHz (1.052 ns), and each grade in revision A and
revision B. These notes give what the core integrator receives and what the
core must provide around the block. Port behaviour is in the interface
specification.

Release 1.4 (9b2dd46) released the 850 MHz grade and release 1.5 (a4c4d00)
added the 950 MHz grade. Release 1.6 (e96b36f) makes three changes that the
core sees:

- the fitted warp model's translation is the least-squares motion at the
  anchor (interface specification, Fitted model);
- the ready ports are gated by their domain's reset synchronizer, and the
  ``clk`` side's logic enters and leaves reset a cycle later than before
  (Resets below);
- the own clock check judges the latest sink's late arrival at SS, with the
  block's derates, against 350 ps and the timer's skew against 80 ps.

The release run REL8 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of e96b36f. It ran for 52 minutes, ended with exit 2 and stopped after
revision A's sign-offs. The faults group failed in both grades on its fault
``clock_bounds``, which looked for a line that the clean copy printed too.
957433e and bf81e64 give both grades release 1.4's die and core again and
mend the entry, which now looks for the verdict's ``FAIL  clock_tree:``.
REL8's 850 MHz layout is superseded, and its figures are not given here.

No release run of the mended flow was made, so release 1.6 is not released.
The layouts of bf81e64's flow were signed off one configuration at a time,
in the builds of the draws (SG1 to SG4). L7 is the 850 MHz grade's revision
A in release 1.4's outline (seed 2 of global placement) and RB10 its
revision B. L8 is REL8's 950 MHz layout (seed 1), unchanged, and RB11 its
revision B. SG2 ran L8's faults group again, and REL8 had passed its other
28 checks. No views, power-up check, layer report, spare report or gate
report was made for these layouts; the drop-in compare ran on the two
abstracts alone. Every figure below names
its run. A figure of REL7 is of release 1.5's layouts (L5, RB8, L6, RB9) and
is given only where no later run made one.

.. list-table::
   :header-rows: 1

   * - Grade
     - Revision
     - Layout
     - Sign-off
   * - 850 MHz
     - A
     - L7
     - SG1: OPEN, 28 checks passed, faults 10 of 10, the placed-instance
       goal open (a pending row)
   * - 850 MHz
     - B
     - RB10
     - SG4: FAIL, 27 checks passed, faults 13 of 13. Setup failed at SS
       (-157.9 ps, 255 of 28,804 endpoints) and so did the RTL compare
       (Revision A and revision B). The placed-instance goal is open
   * - 950 MHz
     - A
     - L8
     - REL8: FAIL, 28 checks passed, faults 9 of 10 (``clock_bounds``).
       SG2: faults 10 of 10
   * - 950 MHz
     - B
     - RB11
     - FAIL in SG3, 25 checks passed, faults 13 of 13; the gate
       simulation and the register compare failed, since the ECO tapped
       the synchronizer's second stage as its flag's reset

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
     - Revision A
     - Revision B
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
its views from one grade's folder.

The checks load the abstract in a fresh OpenROAD session and the GDS in
KLayout with the abstract's outline, read each model into OpenSTA, and read
each constraint file against the netlist, where any message fails the target.
The abstract, the GDS labels and both models carry exactly the 1,009 ports of
the netlist, and revision B's abstract must equal revision A's. Each model
is also timed in a top that holds one instance of it, under the same
constraints as the layout, and every port's worst setup and hold slack must
match the routed layout's within 3 ps.

The views of release 1.6 have been neither built nor checked, because REL8
stopped before them and SG1 to SG4 are sign-offs only. On release 1.5's
layouts, REL7's models matched the layout's port slacks within 1.06 ps (L5
and RB8) and 0.95 ps (L6 and RB9).

Outline and pins
----------------

Both grades take release 1.4's die of 184.334 by 292.342 um (53,889 um2,
against a goal of at most 54,140 um2) and its core of 179.982 by 287.82 um.
Sign-off measured these on L7 (SG1) and L8 (REL8). Macro columns, channels
and pins follow from the outline, so the 950 MHz grade is again a drop-in
outline for the 850 MHz grade. The drop-in compare of L8's abstract with
L7's found the same size and all 1,011 pins with their direction, layer and
shapes, and a copy with ``tmv_valid`` moved failed (runs/drop_in_SG1.txt,
the abstracts written from the final DEFs of SG1 and REL8).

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
where the core's clock spine ends. The pins' coordinates are not recorded.
On release 1.5's layouts the drop-in compare found every pin of L6 in the
place of L5's (REL7). The abstract obstructs every layer from M1 to M9 over
the whole outline, so no core wire crosses the block.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9, nine straps each, 1.6 um wide at a pitch
of 20 um. The ``VDD`` straps are centred at x = 8.76 + 20k um and the
``VSS`` straps at x = 6.16 + 20k um (k = 0 to 8), as sign-off's power
sources give them. ``make signoff`` checks those sources against each
grade's final DEF before its sign-off, and L8 passed in REL8. SG1 ran
sign-off alone, and no check of the sources against L7's final DEF is on
record. The straps' ends are not recorded. The models have no supply pins.

The drop figures hold only if the core's grid joins every strap at least
every 50 um along it. Sign-off holds the supplies at those points (y = 25,
75 and so on up to 275 um, 54 points a rail) and judges the static drop
against the specification's 3% a rail. The core's drop down to the M9 straps
comes on top and must be budgeted at the core level.

.. list-table:: Static IR drop at sign-off
   :header-rows: 1

   * - Layout
     - Run
     - ``VDD``
     - ``VSS``
   * - L7
     - SG1
     - 2.52% (17.6 mV)
     - 2.11% (14.7 mV)
   * - L8
     - REL8
     - 2.76% (19.3 mV)
     - 2.31% (16.1 mV)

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

.. list-table:: Mean clock arrival at the registers, sign-off
   :header-rows: 1

   * - Layout
     - Run
     - ``clk``, slow (ps)
     - ``clk``, fast (ps)
     - ``pclk``, slow (ps)
     - ``pclk``, fast (ps)
     - ``clk`` port registers from the mean, slow (ps)
   * - L7
     - SG1
     - 307.33
     - 204.68
     - 105.94
     - 71.12
     - 28.4 (58.8 allowed)
   * - L8
     - REL8
     - 308.10
     - 203.13
     - 86.60
     - 57.04
     - 14.1 (52.6 allowed)

The ``pclk`` port registers lie within 1.1 ps of their mean on L7 (SG1)
and within 0.8 ps on L8 (REL8) at every corner, against 500 ps allowed.
Sign-off's clock skew, the widest spread of sink arrivals at any corner, was
50.9 ps on L7 (SG1) and 34.2 ps on L8 (REL8).

The own clock check times the routed layout at SS with the block's
derates. It judges the latest sink's late arrival against 350 ps and the
timer's skew against 80 ps, and prints the arrival midway between early and
late beside them, unjudged. The table gives the check as run in each
layout's build: L7 and RB10 in the draws D2, L8 in D1 (whose final DEF is
L8's) and RB11 after its ECO on that build. REL8's clean copy gave L8 the
same figures.

.. list-table:: Own clock check, ``clk``
   :header-rows: 1

   * - Layout
     - Run
     - Latest sink, late (ps)
     - Midway (ps)
     - Skew (ps)
     - Verdict
   * - L7
     - D2
     - 364.6
     - 341.6
     - 71.7
     - misses 350 ps, pending row ``clock_tree:napoli``
   * - RB10
     - D2
     - 366.2
     - 342.3
     - 71.8
     - misses 350 ps, pending row ``clock_tree:napoli_eco``
   * - L8
     - D1 and REL8
     - 350.2
     - 326.5
     - 56.2
     - misses 350 ps, pending row ``clock_tree:napoli_950``
   * - RB11
     - after its ECO
     - 350.2
     - 326.5
     - 56.2
     - misses 350 ps, pending row ``clock_tree:napoli_950_eco``

``pclk`` passed on every one, at 115.3 ps late and 8.7 ps of skew on L7 and
RB10 and 94.4 ps and 5.4 ps on L8 and RB11. The other draws of the mended
flow also miss and stand as pending rows: the 850 MHz grade's seeds 1 and 3
at 392.7 ps and 360.6 ps late (D2), and the 950 MHz grade's seed 2 at
357.2 ps (D1). Its seed 3 failed the detailed placement check (D1), and
revision B's ECO on the 850 MHz grade's seed 3 left 23 shorts (D2).

The models and the standalone constraint files take their mean arrival from
the views' own timing on the flow's extraction, not from sign-off's, and
each constraint file states the arrival that it used in a comment. The
models carry the insertion delay for an ideal edge, without the driver, in
their clock tree path arcs. No views of release 1.6 were built, so the arcs
of its models are not known. Those of release 1.5 (REL7) do not apply, as
release 1.6's trees are later: sign-off's mean ``clk`` arrival at SS is
307.33 ps on L7 (SG1) and 308.10 ps on L8 (REL8), against 291.14 ps on L5 and
297.62 ps on L6 (REL7).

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
- Each reset must stay low for at least four cycles of its own clock.
- The synchronizer's output gates the domain's ready ports (``hdr_ready``,
  ``sel_ready``, ``tmv_ready``, ``apb_pready``), so they go low two or three
  cycles after the reset port falls. On ``pclk`` the same output resets the
  logic, so the ``pclk`` side's reset takes effect two or three cycles after
  ``presetn`` falls and ends two or three cycles after it rises.
- On ``clk`` the logic takes the synchronizer's output one register later.
  The ``clk`` side's reset therefore takes effect three or four cycles after
  ``rst_n`` falls and ends three or four cycles after it rises, and its ready
  ports close a cycle before the logic behind them. The interface
  specification (Resets) gives every port's level in and after a reset.
- Inside the block the wire from each reset port to its first stage is bounded
  to one ``clk`` period (1,176 or 1,052 ps) by ``set_max_delay
  -ignore_clock_latency``, with no hold check.
- The models leave out exceptions with ``-to`` or ``-through``, so their reset
  arcs are setup checks that do not carry that bound. The core must bound its
  reset wires with a ``set_max_delay`` of its constraints and not rely on the
  model for them.

Power
-----

The figures are sign-off's, L7's from SG1 and L8's from REL8, at the
typical corner. They are taken on the bench's workload at each grade's
period (9,000 ns at 1.176 ns, 8,000 ns at 1.052 ns), with activity from a
run without cell delays, so glitch power is left out. The macros' power is only what their Liberty states, so it and the
total are estimates.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - L7 (SG1)
     - L8 (REL8)
   * - SRAM macros (estimate)
     - 66.99
     - 72.59
   * - registers
     - 2.002
     - 2.276
   * - clock tree and clock gates
     - 2.308
     - 2.379
   * - other logic
     - 1.772
     - 1.999
   * - logic and clock (goal 6.17 mW at 850 MHz, 6.90 mW at 950 MHz)
     - 6.082
     - 6.654
   * - total (estimate)
     - 73.07
     - 79.24

Per cycle the logic and clock take 7.15 pJ at 850 MHz (L7, SG1) and
7.00 pJ at 950 MHz (L8, REL8). RB10 draws 6.093 mW of logic and clock
power, 0.011 mW more than L7 (SG4). SG3 measured no power for RB11, having no gate-level activity.

Revision A and revision B
-------------------------

The revisions differ only in the MV bank insert of the interface
specification. Revision B adds a valid flag to the bank's write register and
does not insert a record whose vector key and type equal those of the write
register while the flag is set. In both grades it is a metal-only change:
revision A carries spare cells, and revision B's ECO wires some of them into
the compare, the flag and the gates beside the MV bank's write register and
beside its count and pointer registers. Sign-off's frozen check holds the
base layers, ports, clock tree, pins, pin order, outline, M8 and M9, and
fill is left as it is, so the two revisions of a grade share every base
mask. The outline, pins, macros, power grid and clock tree stay as they
are. Both revisions have the same ports and budgets, and revision B has one
``clk`` register more, the flag, which is a spare flop of revision A.

RB10's ECO took 154 spares and rerouted 337 nets of L7 (D2), and RB11's took
117 spares and rerouted 284 nets of L8. SG4's frozen check found no change
from L7 in ports, base layers, clock tree, pins, pin order, outline, M8 or
M9, and RB10's mean ``clk`` arrival at SS is 0.3 ps later than L7's (SG4 and
SG1). SG4 failed on two checks, though:

- setup at SS misses by 157.9 ps, on 255 of 28,804 endpoints, the worst from
  ``u_motion_update.answer[55]`` to ``u_mv_bank.pointer[26]``;
- the RTL compare finds 260 of 13,511 registers' next states different from
  revision B's RTL, starting with ``u_mv_bank.count``. Sign-off notes that
  every difference comes through the flag, ``u_mv_bank.write_valid``, which
  has no partner in the netlist. The netlist's register without a partner is
  ``spare_bank_write_159``, the spare flop that the ECO took for the flag.

SG3 failed on RB11, so RB11 has no signed-off figure. In release 1.5 the frozen
check counted no cell added, removed, resized or moved in either grade, RB8
took 124 spares and rerouted 487 nets of L5, RB9 took 129 and rerouted 490
of L6, and revision B's mean ``clk`` arrival was within 0.2 ps of revision
A's (REL7).

A layer-by-layer XOR of the two GDS files of a grade (``make gds-layers``)
gives the mask list of a revision B spin. It was not run on release 1.6's
layouts. On release 1.5's layouts it found them different in these layers
only:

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

Active, gate, local interconnect, V0, M1, the Vt layers, V7, M8 and M9 were
equal. M1 held 116 shapes more in RB8 than in L5 and 122 more in RB9 than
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
flops are RVT.

The flow places ``bank_write`` at the centre of the MV bank's write
register, ``bank_count`` at the centre of its count and pointer registers
and ``bank_room`` in the room west of the bank. A regional group stands at
the centre of the logic of every 40 um tile that holds at least 150 cells.
Each group has one TIELO for every eight spares. The groups hold these cells
in both grades:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Types
   * - ``bank_count``
     - 106 (12 ties included)
     - AND2x2 22, BUFx2 10, BUFx3 6, BUFx4f 8, BUFx5 2, BUFx6f 12, NOR2x1 10, NOR3x1 4, OR2x2 6, OR3x1 2, OR5x1 2, XNOR2x2 10
   * - ``bank_room``
     - 72 (8 ties included)
     - BUFx2 4, HB1xp67 1, NAND2x1 1, NOR2x1 4, NOR3x1 1, OA21x2 1, OR3x1 1, OR5x1 8, SDFHx1 1, XNOR2x2 18, XOR2x2 24
   * - ``bank_write``
     - 194 (22 ties included)
     - AND2x2 10, BUFx2 8, BUFx4f 8, BUFx6f 12, HB1xp67 1, NAND2x1 3, NOR2x1 8, NOR3x1 5, OA21x2 1, OR2x2 8, OR3x1 5, OR4x1 2, OR5x1 20, SDFHx1 1, XNOR2x2 48, XOR2x2 32
   * - each regional group
     - 23 (3 ties included)
     - AND2x2 1, AOI22x1 1, BUFx2 2, BUFx4f 2, BUFx6f 1, HB1xp67 1, INVx2 2, NAND2x1 2, NOR2x1 2, OA21x2 1, OR2x2 1, SDFHx1 2, XNOR2x2 1, XOR2x2 1

The 950 MHz grade holds the bank's write, count and pointer registers in one
region at the top edge of the MV bank's macro column (plan, Speed grade),
so its ``bank_write`` and ``bank_count`` pools stand there. The number of
regional groups and their places follow from the placement. The global
placement logs give L7 29 regional groups, 910 spares and 129 ties (1,039
instances, D2) and L8 28 groups, 890 spares and 126 ties (1,016, REL8).
``make spare-report`` lists every group with its centre in um from the
die's lower left. It was not run on L7 or L8, so their places are not given
here. The spares that revision B took are listed by the ECO in
``build/eco/layout/eco_spares.txt`` and
``build/g950/eco/layout/eco_spares.txt``.

Placed instances
----------------

Sign-off counted 91,246 placed instances in L7 (SG1) and 91,829 in L8
(REL8), against 87,765 in L5 and 91,304 in L6 (REL7). Synthesis gave 76,743
cells for the 850 MHz grade (SG1) and 77,907 for the 950 MHz grade (REL8).
The 850 MHz grade's goal of at most 85,000 placed instances stays open as a
pending row. ``make size`` classes the cells by the step that added them,
and was not run on L7 or L8. On release 1.5's layouts it put most of L6's
3,539 extra instances over L5 down to repair, 3,065 cells of which 2,449
were timing buffering (``make size`` at 36e84d0 on builds whose final DEFs
equal L5's and L6's).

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

- Neither grade's tree meets the bound of 350 ps late at SS. The latest
  sink arrives 364.6 ps late on L7, 366.2 ps on RB10 (D2) and 350.2 ps on
  L8 (D1 and REL8) and RB11 (Clocks and insertion delay). Every miss stands
  as a ``clock_tree:NAME`` pending row and is open. The late-branch step
  moved one branch on L7 and none on L8.
- RB10 failed sign-off (SG4) on setup at SS and on the RTL compare, and
  SG3 failed RB11 on its gate simulation and register compare, so neither
  revision B is signed off
  (Revision A and revision B).
- The SRAM macros have typical views only. The block's constraints give them
  twice the derate (10%). ``make views`` marks any figure of a model that
  rests on a macro path as an estimate, in the model's header and in the
  pin's group. No model of release 1.6 was built. Release 1.5's eight models (REL7)
  timed no port to or from an SRAM and set no minimum period by an SRAM
  path, so none carried the mark. The macros' power is an estimate.
- The kit ships no layout for the macros. They are empty cells in the GDS,
  and the chip's GDS will need their layout from elsewhere.
- DRC is run on windows drawn by seed, 114 of the 570 tiles a draw, on
  each revision's final GDS. On release 1.6 only sign-off's own draw was
  run, on L7 (SG1), RB10 (SG4) and L8 (REL8), and none found a marker. The
  further draws of earlier releases covered 46.0% to 57.0% of the tiles of
  L5, L6 and RB9 and every tile that holds a spare RB8 or RB9 takes, with
  no marker (REL5, REL7 and later draws). They do not cover L7 or L8.
- LVS in SG1, SG4 and REL8 traced the GDS's metal and vias to the cells' pins
  and compared nets only. The kit has no device extraction, and the macros
  were black boxes taken as their LEF pins.
- There is no model at the typical corner, and the models give the clock
  ports no supply pins.
