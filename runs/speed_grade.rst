950 MHz speed grade
===================

The 950 MHz grade runs the main clock at 1.052 ns with every other bound of
the 850 MHz grade: 5% derates and 35 ps of setup uncertainty at SS, hold at
SS, TT and FF with 8 ps of uncertainty and the flow's 10 ps repair margin,
the port budgets of 470, 590 and 5,000 ps, and the tree within 350 ps and
80 ps on every draw (330 ps and 65 ps on the kept one). It is built from the
same RTL with ``GRADE=950`` under ``build/g950``, in release 1.4's die
(184.334 x 292.342 um) and core, so that rows, macro columns, grid and pins
are the 850 MHz grade's. Its constraints, design file and sign-off
configurations are written from the 850 MHz grade's by
``scripts/grade_files.py``.

Every trial below was laid out on the three draws of global placement
(seeds 1 to 3) from one synthesis at 1.052 ns, at four threads for
placement and repair and eight for detailed routing, with revision B's ECO
on each routed base. Figures marked (flow) are the flow's own reports at
SS; the sign-off figures are in the README.

Paths at 1.052 ns
-----------------

Synthesis at 1.052 ns gives 75,849 cells (74,724 at 1.176 ns) and estimates
the clock met with 8 ps to spare. ``make path-classes`` lists the setup
endpoints by class: unit of the endpoint and of the start, kind of path,
count, worst and total negative slack in ps, median logic depth, wire share
of the delay, SLVT and LVT share of the cells on the paths and their mean
drive. After global placement, before the tree and repair, with ideal
clocks (trial A0, the four worst classes of seeds 1 to 3)::

  seed 1: 1470 failing endpoints
  u_warp_unit        u_warp_unit     register to register 1291 -340.1 -126855.3  18  5%  32%  28%  1.6
  u_candidate_rank   u_mv_bank       register to register   36 -319.7   -7427.5  15  5%   0%   2%  3.7
  u_warp_unit        u_sequencer     register to register   10 -294.1    -725.8  13  5%  21%  44%  1.7
  u_temporal_buffer  u_sequencer     register to register   16 -254.0   -2685.4  22  5%   0%  42%  1.5
  seed 2: 1621 failing endpoints
  u_temporal_buffer  u_sequencer     register to register   17 -523.1   -6608.4  20 11%  10%  41%  1.6
  u_warp_unit        u_warp_unit     register to register 1309 -342.1 -120242.8  17  4%  30%  32%  1.6
  u_temporal_buffer  u_temporal_buffer register to register 57 -207.9   -4870.9  21  2%  12%  24%  1.5
  u_candidate_rank   u_mv_bank       register to register   31 -190.3   -2340.5  12  4%   4%   3%  2.4
  seed 3: 1742 failing endpoints
  u_warp_unit        u_warp_unit     register to register 1284 -385.8 -146597.3  18  5%  24%  28%  1.6
  u_warp_unit        u_warp_unit     to SRAM pin            29 -321.3   -4580.1  14 17%  14%  38%  2.6
  u_temporal_buffer  u_sequencer     register to register   16 -290.2   -3252.2  20  9%  10%  36%  1.6
  u_warp_unit        u_header_queue  register to register    4 -266.4    -647.6  14  7%  16%   0%  2.0

Every failing class is logic depth: 12 to 22 levels with 2 to 11% of the
delay in wires. The warp solver's own paths are the bulk, about 1,300
endpoints at -340 to -386 ps. No port path fails there, and only one SRAM
class (29 inputs of the warp unit's SRAMs on seed 3, 17% wire). The port
budgets leave ``tmv_`` inputs 427 ps and parser inputs 547 ps of the
period.

Repair after the tree and at global route closes all of it with the flow's
settings as they stand. At global route every draw has 15 to 17 ps of
setup slack and 10 to 13 ps of hold slack (flow). On the routed layouts of
seeds 1 and 2 the endpoints under 30 ps are deep warp-solver and
temporal-buffer paths (21 to 28 levels, 1% wire, 35 to 61% SLVT)::

  seed 1: 68 endpoints under 30 ps, worst u_warp_unit 16.3, u_temporal_buffer 24.2
  seed 2: 23 endpoints under 30 ps, worst u_warp_unit 19.0, u_temporal_buffer 20.8,
          u_candidate_rank from u_mv_bank 22.3, u_spatial_scan from u_sequencer 25.9

The port paths on seed 2's routed layout (flow), worst path of each
interface, with its delay from pin to register or register to pin:

.. list-table::
   :header-rows: 1

   * - Ports
     - Slack (ps)
     - Delay inside (ps)
     - Path
   * - ``tmv_`` in
     - 116.3
     - 206.0
     - ``tmv_data[25]`` to ``u_temporal_buffer.beat[25]``
   * - ``tmv_ready`` out
     - 135.3
     - 216.3
     - ``u_temporal_buffer.tmv_ready`` to the pin
   * - parser in
     - 63.6
     - 269.8
     - ``lst_inter_ready`` to a list output clock gate's enable
   * - parser out
     - 77.6
     - 313.2
     - ``u_list_output.lst_data[202]`` to the pin
   * - scan in (clk chains)
     - 228.2
     - 242.2
     - ``scan_in[2]`` to a candidate stack scan input

Sign-off's timing checks on seed 1 of A0 read +27.5 ps of setup at SS and
+10.5 ps of hold at FF, with 23.2 ps of port skew against 52.6 ps, and
passed power (6.378 mW of logic and clock) and IR drop (2.75%).

So revision A needed no threshold, size, placement or RTL change. SLVT
stays below 10% of instances (28% allowed). The RTL is release 1.4's for
both grades. What the grade needed is revision B's bank loop, below.

Revision B's bank loop
----------------------

At 1.052 ns the loop's one-cycle stage has 124 ps less than at 1.176 ns.
On A0 release 1.4's rule missed by 323.3 ps on seed 1 and 114.3 ps on
seed 2; seed 3's tree missed its bound (357.6 ps), so its ECO was not
built. The count and pointer registers, which the answer's type and inter
bit load, were placed beside the candidate rank that reads them, 150 um or
more from the write register on seeds 1 and 3, and within 56 um on
seed 2. The loop's path on seed 3 of A1, from the answer register through
the compare to a count register (arrival in ps, flow)::

  u_motion_update.answer[41]/QN    442.9   SDFHx1, long tap wire
  spare_r0_6_19 (HB1xp67)          585.7   a hold buffer as the tap's slew buffer
  spare_bank_count_84 (BUFx6f)     663.0
  spare_bank_write_29 (XOR2x2)     713.3
  OR5x1, OR5x1, OR3x1              959.9   key compare tree
  BUFx6f, OR3x1, BUFx6f           1102.3   result carried to the count side
  spare_bank_count_3 (AND2x2)     1148.9   gate on the insert's cone
  AO21x1, INVx1, AO332x1, AND2x2  1418.2   revision A's count logic behind the gate
  required                        1288.1   slack -130.3

Each trial answers one part of that path:

- **A1, region.** ``flow/bank_region.tcl`` holds the MV bank's write
  register, write index and enable and the 252 count and pointer registers
  in one region 20 um around the top edge of the bank's macro column, an
  inclusive group that other cells may share. The spare pools follow the
  registers, since they are placed at the registers' centres.
- **A2, room and taps.** The flow's own constraints hold every path into the
  count and pointer registers 200 ps inside the period (``BANK_LOOP_ROOM``),
  so that repair leaves the compare that room. Sign-off never sees that
  bound, and revision B's layout takes it off (``scripts/sdc_without.py``).
  The taps' slew buffers take no hold buffer.
- **A3, room and pool.** The room grows to 280 ps, and the bank pool gains
  16 XOR2x2: on seed 3 of A2 the compare needed 39 XOR2x2 against the pool's
  32 and took seven from the room west of the bank, 117 ps each.
- **A4, room from the inter bit.** A room of 400 ps only on the paths from
  the answer's inter bit, whose cone the ECO gates, so that the count logic
  behind the gate (four cells, 237 to 270 ps on A1 to A3) is repaired too
  and the other paths into the bank keep their slack.
- **F, functional.** A2's base, and A2's ECO followed by a threshold swap:
  while the bank loop had less than 10 ps before routing, each cell on its
  worst path that is neither a register nor a clock cell took the SLVT
  flavour of its own footprint, spares and revision A's cells alike. That is
  no longer metal-only (the implant layers change), so it was built as the
  requirements' functional ECO (38dbc7f) and dropped once A5 closed.
- **A5, SLVT spares.** A2 with the grade's spare gates and buffers in SLVT
  (``SPARE_FLAVOUR``); the spare flops stay RVT, as they hang on the tree.
  The bank rule names RVT types and takes a spare of either flavour for
  them. The compare's nine pool cells on the path are then as fast as
  revision A's own, which F showed was what the loop lacked.

.. list-table:: Trials on seeds 1, 2 and 3: tree at SS on the routed layout (insertion, skew), revision A's setup and hold slack (flow), revision B's worst setup slack after the ECO (flow)
   :header-rows: 1

   * - Trial
     - Tree (ps)
     - A setup, hold (ps)
     - B (ps)
   * - A0
     - 315.6/38.8, 347.3/67.0, 357.6/44.8
     - 16.3/12.3, 19.0/10.6, 18.1/11.1
     - -323.3, -114.3, not built
   * - A1
     - 326.9/45.2, 324.3/47.7, 343.3/54.6
     - 6.5/11.1, 9.8/11.0, 23.7/6.8
     - -64.4, -14.7, -130.3
   * - A2
     - 333.6/51.2, 323.9/45.7, 337.2/48.6
     - 17.8/11.4, 15.8/7.5, 16.6/7.0
     - +11.7, +15.8, -32.4
   * - A3
     - 348.3/56.3, 354.8/64.6, 340.3/53.0
     - 13.0/8.1, 21.2/10.5, 21.9/6.6
     - -14.2, +21.2, -11.5
   * - A4
     - 346.4/54.9, 340.8/50.6, 332.1/46.5
     - 17.3/7.5, 22.1/9.9, 16.8/5.3
     - +11.2, -50.6, -32.8
   * - F (A2's base)
     - as A2
     - as A2
     - +17.8, +15.8, +16.6 (23, 13 and 13 cells swapped to SLVT)
   * - A5
     - 329.1/51.2, 328.5/44.2, 352.2/64.8
     - 18.8/10.8, 1.8/11.2, 20.3/5.5
     - +17.0, +13.6, +20.3

A1's ECO on seeds 1 and 2 already carried A2's rule for the taps. A1's
layouts were made twice, since a script's text changed under them; the
figures are those of the second, which the ECO used.

A1 to A4 each missed the loop on at least one draw. What limited them was
the compare itself: from the answer register's slow output (131 to 156 ps
into a long tap wire) through a tap buffer, an XOR, three OR levels and
two strong buffers to the gate took 600 to 660 ps, and revision A's count
logic behind the gate another 190 to 270 ps, in RVT pool cells whose size a
metal-only change cannot alter. F showed that SLVT on those few cells is
enough (13 to 23 cells swapped, all three draws closed). A5 puts the pool in
SLVT from the start: the repeat arrives at 817 to 884 ps against 1,044 to
1,098 ps in A2 to A4, and revision B stays metal-only with +17.0, +13.6 and
+20.3 ps (flow) on the three draws. The A2 to A4 bounds in the flow's own
constraints (A2's is kept) read 1.8 ps on seed 2 of A5 at the flow's final
report; sign-off does not see them.

A5's tree on seed 3 reads 352.2 ps, 2.2 ps over the bound of every draw.
Its latest sinks are the write register's flops, behind a branch that the
tree builder ran from (30.7, 128.1) down to (16.0, 91.4) and back up to
(72.8, 161.9) before their leaf at (25.6, 158.1). A2's seed 3, whose only
difference is the spares' flavour, read 337.2 ps. No trial of this record
met both the tree on every draw and the bank loop on every draw: A2 met the
tree on all three and the loop on two, A5 the loop on all three and the tree
on two. A5 is kept, since a metal-only revision B on every draw is what
lets revision B share revision A's base masks. The tree on seed 3 was
taken up in trials A6 to A9 below.

Late clock branches
-------------------

On seed 3 of A5 the latest sinks hang below a chain of leaf buffers that
doubles back before it reaches them. We read the path to the latest sink of
each draw with ``make gate-tree`` (arrival at each buffer's output, SS, on
the routed layout)::

  seed 3, A5: u_mv_bank.write_register[41] 352.2 ps
    clkbuf_2_0__f_clk    88.7 ps at  90.9, 147.0
    clkbuf_leaf_1_clk   135.1 ps at  30.7, 128.1
    clkbuf_leaf_4_clk   186.8 ps at  16.0,  91.4
    clkbuf_leaf_14_clk  231.4 ps at  14.4, 165.4
    clkbuf_6_5__f_clk   269.3 ps at  72.8, 161.9
    clkbuf_leaf_76_clk  319.8 ps at  25.6, 158.1

The branch below ``clkbuf_leaf_14_clk`` held more than the bank: the MV
bank's SRAMs came at 346 to 350 ps, and two leaves east of the bank at 343
to 344 ps. Seeds 1 and 2 have no such branch. Their
latest sinks are ``spare_bank_room_63`` at 329.1 ps (seed 1, behind
``clkbuf_8_6__f_clk`` and ``clkbuf_leaf_99_clk``) and the bank's SRAM
``g_macro[1]`` at 328.5 ps (seed 2, on its own leaf below
``clkbuf_7_1__f_clk``).

- **A6, bank leaves at the tree stage.** After the SRAM leaves are built, a
  leaf whose registers are mostly the bank region's moves to the nearby net
  that clocks it latest while 3 ps ahead of the latest register elsewhere,
  measured with placement parasitics. On seed 3 those parasitics put the
  region's leaves at 360.4 ps against 369.8 ps elsewhere, so nothing moved
  and the layout equalled A5's (352.2 ps). Seed 2 moved nothing either.
  Seed 1 moved one leaf, and its revision B read +14.5 ps (flow); its
  routed tree was not measured before the build was made again.
- **A7, bank leaves on the routed layout, in the ECO round.** The same
  rule, judged in revision A's ECO round with the extracted parasitics, a
  leaf's new arrival taken as its candidate net's arrival plus 0.15 ps a
  micron from the net's nearest pin. The MV bank's SRAM leaves count as
  bank leaves too. A first version compared the leaf's own net by the
  same estimate, which falls short of its routed arrival, so the late
  leaves kept their net; it was stopped and the estimate now adds the
  shortfall on the leaf's own net. Seed 3 then moved leaves 76 to 78 below
  ``clkbuf_6_4_0_clk`` and read 349.6/62.2 ps. Seeds 1 and 2 moved nothing,
  yet their layouts changed: the timing queries ahead of the round's
  repairs changed what they built (3 cells on seed 2 against 7).
- **A8, bank leaves in a session of their own.** The judgement runs before
  the round and writes a list of moves, and the round makes them. Seed 1
  is A5's byte for byte. Seed 2 moved the bank's three SRAM leaves that
  came after its latest register (324.3/41.3 ps). Seed 3 moved five and
  read 349.8/62.4 ps: its latest sinks were now on leaf 98, which holds one
  region register in four, and the bank's SRAM ``g_macro[2]`` (349.3 ps),
  still below the same branch.
- **A9, late branches.** Any un-gated buffer whose sinks come after 340 ps
  (``CLOCK_BRANCH_LIMIT``, 10 ps inside the bound) is hung on the nearby
  net, up to three levels above it or above its six nearest leaves, that
  brings its latest sink nearest 335 ps without bringing its earliest ahead
  of the tree's earliest sink, the lowest such buffer on the late path
  first (``flow/clock_branches.tcl``, in a session of its own before the
  ECO round, which makes the moves). No sink of seeds 1 and 2 passes
  340 ps, and both revisions of both draws are A5's byte for byte. Seed 3
  moved eleven buffers: leaves 74 to 80 and 98, and the leaves of SRAMs 8
  to 10.

.. list-table:: Trials A6 to A9 on seeds 1, 2 and 3: tree at SS on the routed layout (insertion, skew), revision B's worst setup slack after the ECO (flow)
   :header-rows: 1

   * - Trial
     - Tree (ps)
     - B (ps)
   * - A6
     - not measured, 328.5/44.2, 352.2/64.8
     - +14.5, +13.6, +20.3
   * - A7
     - 329.1/51.2, 324.3/41.3, 349.6/62.2
     - +18.8, +13.6, +20.3
   * - A8
     - 329.1/51.2, 324.3/41.3, 349.8/62.4
     - +17.0, +13.6, +20.3
   * - A9
     - 329.1/51.2, 328.5/44.2, 345.7/58.3
     - +17.0, +13.6, +20.3

After A9 the latest sink of seed 3 is the bank's SRAM ``g_macro[2]`` at
345.7 ps, and its path no longer doubles back::

  seed 3, A9: u_mv_bank.g_macro[2] 345.7 ps
    clkbuf_2_0__f_clk    88.7 ps at  90.9, 147.0
    clkbuf_leaf_1_clk   135.1 ps at  30.7, 128.1
    clkbuf_4_0__f_clk   178.0 ps at  25.5, 199.1
    clkbuf_leaf_17_clk  208.3 ps at  29.2, 199.1
    clkbuf_6_8_0_clk    235.4 ps at  29.6, 198.9
    clkbuf_7_3__f_clk   256.5 ps at  15.5, 182.7
    clkbuf_sram_10      299.1 ps at  32.5, 156.2

The estimate is rough: after the round, the latest sinks of the eleven
moved buffers came 7 ps earlier to 19 ps later than estimated (leaves 74
and 75 at 337.7 and 338.5 ps against 318.7 and 323.1 ps), since the moves
load their new nets and the round's repairs follow. The 10 ps between the
limit and the bound, with 5 more for the target, absorbed it on this draw.
Revision A of seed 3 keeps 20.3 ps of setup and 5.5 ps of hold (flow), as
in A5. Its revision B is metal-only by sign-off's frozen check (0 added,
moved, resized or removed; base layers, tree, pins and outline unchanged;
``signoff run --only frozen`` on the A9 build), and those of seeds 1 and 2
are A5's. The 850 MHz grade sets no limit, and its flow is unchanged.

Kept trial
----------

A9 is kept, on seed 1 (``GLOBAL_PLACEMENT_ARGS = -random_seed 1`` for the
grade). On that draw it is A5 byte for byte: the tree reads 329.1 ps and
51.2 ps, within 330 ps and 65 ps, with 328.5 and 345.7 ps on the other
draws, a spread of 17.2 ps (release 1.4's three draws spread by 30.6 ps).
Revision A has 18.8 ps of setup and 10.8 ps of hold (flow), and revision B,
metal-only, keeps 17.0 ps with 129 spares taken and no repair buffer.

Scan chains
-----------

The own scan trace reported broken chains on seeds 1 and 3 of A2 to A4:
repair had put a CKINVDCx20 on a scan path, and the trace followed only
cells named INV. It now takes CKINV cells for inverters too, and every
chain of every layout above traces whole (13,390 to 13,392 flops). The
850 MHz grade's chains trace as before (13,388 flops).

Cost
----

On REL6's layouts, against release 1.4's L5 (sign-off, TT, the workload):

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz, L5
     - 950 MHz, L6
   * - logic and clock power (goal 6.17 and 6.90 mW)
     - 5.631 mW
     - 6.648 mW
   * - clock tree and gates
     - 2.190 mW
     - 2.557 mW
   * - registers, combinational logic
     - 1.969, 1.472 mW
     - 2.224, 1.866 mW
   * - placed instances, without spares
     - 87,765, 86,749
     - 91,304, 90,265
   * - spares and ties
     - 1,016
     - 1,039
   * - utilisation at the floorplan, routed
     - 52.5%, 55.0%
     - 52.2%, 55.5%

   * - SLVT leakage (``runs/power_breakdown_L5.txt``, ``_L6.txt``)
     - 0.131 mW
     - 0.175 mW, 11,882 SLVT cells

Per cycle the logic and clock take 6.62 pJ at 850 MHz and 7.00 pJ at
950 MHz, within the 7.26 pJ that both goals allow. The grade places 3,539
instances more than L5 (3,516 without spares). Synthesis at 1.052 ns gives
1,125 more cells, but only 717 more of the synthesised cells stand in the
final layout; timing buffering adds 2,449 more, electrical repair 180 and
other repair 436, while hold cells (118), the tree (136) and port buffers
(12) take fewer (``make size`` on both layouts; integration notes, Placed instances of the
950 MHz grade). The cells bound of
the limits (100,000) holds.

