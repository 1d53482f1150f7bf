Integration notes
=================

napoli is one hard block per decoder core, so the media chip places two
copies. Each copy is a flat layout of 184.302 by 292.291 um with a clock tree,
power grid and scan chains of its own, built in ASAP7 for 850 MHz. These notes
give what the core integrator receives and what the core must provide around
the block. Port behaviour is in the interface specification.

Hand-off views
--------------

``make views`` builds the views of both revisions from the routed layouts and
checks that each one reads. The views are build results and are not
committed. Revision B's files carry the suffix ``_eco`` after the design name
(``napoli_eco.gds``, ``napoli_eco_slow.lib``).

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/``
     - Made by
     - Size (V6, revision A)
   * - layout
     - ``napoli.gds``
     - the flow's GDS merge
     - 150.2 MB
   * - abstract
     - ``napoli.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the router's database
     - 0.2 MB
   * - timing models
     - ``napoli_slow.lib``, ``napoli_fast.lib``
     - ``write_timing_model``, one session a corner
     - 2.4 and 2.5 MB
   * - netlist with scan
     - ``napoli.v``
     - the final netlist, 13,330 scan flops on 8 chains (revision B 13,331)
     - 11.9 MB
   * - parasitics
     - ``napoli.spef``
     - the flow's extraction of the routed layout
     - 172.2 MB
   * - constraints
     - ``napoli_func_slow.sdc``, ``napoli_func_fast.sdc``,
       ``napoli_shift_slow.sdc``, ``napoli_shift_fast.sdc``
     - ``scripts/standalone_sdc.py`` from the project's constraints
     - 4 kB each

The checks load the abstract in a fresh OpenROAD session and the GDS in
KLayout with the abstract's outline, read each model into OpenSTA, and read
each constraint file against the netlist, where any message fails the target.
The abstract, the GDS labels and both models carry exactly the 1,009 ports of
the netlist. Each model is also timed in a top that holds one instance of it,
under the same constraints as the layout, and every port's worst setup and
hold slack must match the routed layout's within 3 ps. They matched within
0.96 ps in run V6, the views that the release run REL3 built from the layouts
of release 1.2, L3 and RB6 (``runs/views.rst``).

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
     - ``lst_data`` from y = 2.17 um, the list handshakes, ``sel_``, then
       ``hdr_`` up to y = 290.12 um
   * - north
     - M5
     - 130
     - ``tmv_valid``, ``tmv_ready``, ``tmv_data`` from x = 62.36 to
       121.93 um
   * - south
     - M5
     - 102
     - ``presetn``, ``pclk``, APB, ``scan_en``, ``scan_in``, ``scan_out``
       from x = 10.81 um, then ``rst_n`` at 180.88 um and ``clk`` at
       182.32 um
   * - east
     -
     - 0
     -

``clk`` enters 2 um from the southeast corner, where the core's clock spine
ends. The abstract obstructs every layer from M1 to M9 over the whole outline,
so no core wire crosses the block.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9, nine straps each, 1.6 um wide at a pitch
of 20 um, running from y = 2.151 to 289.989 um. The ``VDD`` straps are centred
at x = 8.76 + 20k um and the ``VSS`` straps at x = 6.16 + 20k um
(k = 0 to 8). The models have no supply pins.

The drop figure holds only if the core's grid joins every strap at least
every 50 um along it. Sign-off judges the drop with the supplies held at those
points (y = 25, 75 and so on
up to 275 um, 54 points a rail), and REL3 read a static drop of 2.55%
(17.9 mV, both revisions) against the specification's 3% a rail. The core's drop down to
the M9 straps comes on top and must be budgeted at the core level.

Clocks and insertion delay
--------------------------

``clk`` runs at 850 MHz (1,176 ps). ``pclk`` runs at 100 MHz and is
asynchronous to ``clk``. Both are rising-edge clocks. In the ``shift`` mode
both run at 10 ns with ``scan_en`` held at 1.

The models carry the clock insertion delay as clock tree path arcs, so the
core balances its own sinks to the block's pin arrival plus that delay. The
table gives the clock tree path of the models for an ideal edge at the pin,
and the mean arrival at the block's registers (macros and clock gates left
out). The port budgets count from the mean arrival with the constraints'
driver (``BUFx2_ASAP7_75t_R``) on the clock port.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers, min to max, ideal edge (ps)
     - Mean, ideal edge (ps)
     - Mean with the driver (ps)
   * - ``clk``, slow
     - 248.1 to 294.5
     - 267.14
     - 287.14
   * - ``clk``, fast
     - 169.3 to 199.8
     - 182.67
     - 191.37
   * - ``pclk``, slow
     - 134.1 to 136.4
     - 135.48
     - 149.29
   * - ``pclk``, fast
     - 93.5 to 95.6
     - 94.66
     - 101.10

The figures are revision A's from V6 (L3), with the flow's extraction, over
the 13,173 ``clk`` and 157 ``pclk`` registers that the views time. Revision
B (RB6) has one ``clk`` register more. Sign-off REL3 extracts afresh and read
a mean arrival of 288.91 ps at SS and 193.59 ps at FF, and a skew of 44.6 ps
at SS. The port registers lie within 27.4 ps of the mean in both revisions,
against 58.8 ps allowed.

We give one model for each corner because a session with both corners loaded
gives the fast model the slow corner's clock-to-output times, which hides hold
misses at the top. The models are written from constraints without
``set_driving_cell``, since a driver on the clock port would be counted into
every arc. Their arcs are not derated, so the core must apply the block's 5%
cell and net derates, early and late, as the block's constraints do. With
these, the model reproduced the layout's port slack within 0.96 ps (V6).

Port budgets
------------

A budget is the time that the outside may use on a port's path, counted from
the mean clock arrival at the block's registers. A ``-min`` of 0 leaves the
hold margin to the block.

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
The arrival differs by corner, so each mode has one file for each corner, to
be read with the model of the same corner. At the slow corner, for example,
the parser's inputs get ``-max 757.14`` and ``-min 287.14``, and its outputs
``-max 182.86`` and ``-min -287.14`` (revision A, V6).

Resets
------

- ``rst_n`` (``clk``) and ``presetn`` (``pclk``) are asynchronous and active
  low, and each feeds only a two-flop synchronizer in its own domain. Either
  can be asserted alone.
- Inside the block the wire from each reset port to its first stage is bounded
  to 1,176 ps by ``set_max_delay -ignore_clock_latency``, with no hold check.
- The models leave out exceptions with ``-to`` or ``-through``, so their reset
  arcs are setup checks (``rst_n``: slack 1,048 ps through the slow model
  against 791 ps in the layout, V6). The core must bound its reset wires with a
  ``set_max_delay`` of its constraints and not rely on the model for them.

Power
-----

All figures are from sign-off REL3 of release 1.2 (revision A; revision B
read 0.01 mW more in all), on the bench's workload at 1.176 ns with
activity from a run without cell delays, so glitch power is left out. The
macros' power is only what their Liberty states, so it and the total are
estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - SRAM macros (estimate)
     - 66.97
   * - registers
     - 1.90
   * - clock tree and clock gates
     - 2.04
   * - other logic
     - 1.47
   * - logic and clock, revision A
     - 5.42
   * - logic and clock, revision B
     - 5.43
   * - total, revision A (estimate)
     - 72.39

Revision A and revision B
-------------------------

The revisions differ only in the MV bank insert of the interface
specification. Revision B adds a valid flag to the bank's write register and
does not insert a record whose vector key and type equal those of the write
register while the flag is set. Since release 1.3 it is a metal-only change:
revision A carries spare cells, and revision B's ECO wires 124 of them into
the compare, the flag and the gates beside the MV bank's write register and
beside its count and pointer registers (release 1.4, RB8 on L5). No cell is added, moved or resized, and fill is unchanged, so the
two revisions share every base mask. The outline, pins, macros, power grid
and clock tree stay as they are. Both revisions have the same ports, budgets
and insertion delay to within the figures above.

A layer-by-layer XOR of the two GDS files (``make gds-layers``, REL5) finds
them different in these layers only, which is the mask list of a revision B
spin:

.. list-table::
   :header-rows: 1

   * - GDS layer
     - Name
   * - 20/0, 30/0, 40/0, 50/0, 60/0, 70/0
     - M2, M3, M4, M5, M6, M7
   * - 21/0, 25/0, 35/0, 45/0, 55/0, 65/0
     - V1, V2, V3, V4, V5, V6

Active, gate, local interconnect, V0, M1, the Vt layers, M8 and M9 are equal.
This is a report for the mask list, not a sign-off check.

The spare cells stay in revision B for the next change. Each input is tied
low through a TIELO cell of its group and each output is open. A spare is
free while its inputs other than a flop's clock and scan pins are on a tie
net (``spare_<group>_tie<n>_lo``). The spare flops are SDFHx1 on free
``clk`` leaves and in the scan chains, with their data inputs tied, so that a
change that takes one needs no new clock net or chain. The groups, from
``make spare-report`` on L5 (centres in um from the die's lower left):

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
HB1xp67, all RVT, and three TIELO cells. The spares that revision B took are listed by the
ECO in ``build/eco/layout/eco_spares.txt``.

Rules the core must keep
------------------------

- Inter prediction must take both beats of each list without waiting for the
  parser's answer for that block. Otherwise the pair deadlocks.
- The parser answers each block once, after it has taken beat 1, in block
  order.
- Configuration is applied once per frame: write the registers, write
  ``APPLY``, poll ``STATUS`` until bit 2 reads 1, then send the frame's first
  header. After a reset of ``clk`` alone, apply again.
- With temporal candidates enabled, the projection unit sends one field per
  superblock, in superblock order.
- ``scan_en`` is held at 0 in functional use.

Known limits
------------

- The SRAM macros have typical views only. The block's constraints give them
  twice the derate (10%). No port of either model is timed to or from a
  macro, and no model's minimum period is set by a macro path, so no figure
  of the models rests on those views. ``make views`` would mark any figure
  that did as an estimate, in the model's header and in the pin's group.
  The macros' power is an estimate.
- The kit ships no layout for the macros. They are empty cells in the GDS,
  and the chip's GDS will need their layout from elsewhere.
- DRC was run on windows drawn by seed, 114 of the 570 tiles a draw, on
  each revision's final GDS (REL3 and the draws listed in
  ``runs/release.rst``). No marker was found, but not every tile was drawn.
- LVS traced the GDS's metal and vias to the cells' pins and compared nets
  only. The kit has no device extraction, and the macros were black boxes
  taken as their LEF pins.
- There is no model at the typical corner, and the models give the clock
  ports no supply pins.
