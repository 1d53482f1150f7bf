Clock gate split
================

The own clock check bounds the ``clk`` tree at 350 ps of insertion and 80 ps
of skew at SS, over every register and SRAM. In release 1.2 only the third
draw of global placement met it (trial W: 376, 353 and 316 ps on seeds 1 to
3), so any change of input could redraw the placement past the bound. Each
trial below was laid out on seeds 1, 2 and 3 from one synthesis and one
floorplan, and read with ``scripts/clock_gate_tree.tcl``.

Cause
-----

The tree builder clocks each gate early enough for the branch behind it and
balances every other sink to the slowest branch. At the tree stage of seed 1
the warp result gate (512 registers over 130 x 248 um, four buffers deep) was
reached at 185.6 ps, and 48 left context gates whose 62 registers lay in two
clumps 180 um apart at 214 to 238 ps. The registers all ended near 350 ps::

  gate   350.9   185.6   329.5    512     4    130 x    248   90.0,  148.1  u_warp_unit.u_result_gate.u_icg
  gate   349.1   219.6   339.1     62     3     43 x    179    8.8,  132.7  u_left_context.g_corner\[8\].u_gate.u_icg

(latest sink, gate clock pin, earliest sink, registers, depth, box, place.)
The SRAMs then came 35 to 50 ps later still, since each SRAM's leaf buffer
hung on a net 60 to 140 um away, often behind a BUFx4f that fed three SRAMs:
the latest sink on seeds 1 and 2 was the warp model bank at 386.8 and 365.7
ps, through ``clkbuf_sram_18``. On seed 3 the gated registers lay closer
(each left context gate's within 22 x 128 um, against up to 46 x 182 um on
seed 1), which is why that draw passed.

Fix
---

- After global placement, ``flow/clock_gate_split.tcl`` cuts each gate's
  registers into groups of at most 80 um a side and 240 registers, and gives
  each group a copy of the gate at its centre, on the same clock, enable and
  test enable. A group keeps at least 16 registers. With 4 (trial b), a gate
  with five registers was taken for a plain sink and its registers came out
  47 ps after its clock pin, the latest registers of the routed layout.
- The gates take ICGx2 in SLVT. The tree builder counts too little of a
  gate's own delay: in trial c a gate with one buffer level behind it ended
  about 10 ps after the other registers. The SLVT swap was not measured
  apart from the other changes of trial d.
- After the SRAM leaves are hung, ``flow/sram_clock_tune.tcl`` measures each
  SRAM leaf buffer on its four nearest leaves and three levels above each,
  and keeps the net that brings the SRAM nearest to its neighbours' latest
  register while staying 10 ps ahead of the latest register of all and not
  delaying the registers below that net (trial f). Without that last rule
  (trial e) the extra load made seed 2's latest register 9 ps later.

The split makes 102, 119 and 77 copies on seeds 1 to 3.

Results
-------

Insertion and skew in ps as the own check reads them, at the tree stage and
on the routed layout. The placed count is of the final DEF without fill,
decap, taps and macros. Slack is the flow's final report after the ECO round
(slow setup, slow hold and fast hold).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Seed
     - Tree stage
     - Routed
     - Placed
     - Slack (ps)
   * - a
     - release 1.2 (seed 3 is W3)
     - 1 / 2 / 3
     - 386.8, 61.8 / 365.7, 47.9 / 335.1, 45.3
     - - / - / 315.9, 47.8
     - - / - / 85,562
     - seed 3: 22.2, 36.0, 11.9
   * - b
     - split at 80 um, groups of 4 or more
     - 1 / 2
     - 355.0, 58.0 / 369.0, 54.0
     - 360.0, 83.3 / 365.5, 66.0
     - 86,947 / 87,997
     - 23.5, 31.7, 11.4 / 25.1, 31.6, 10.7
   * - c
     - b, at most 240 registers a group
     - 1 / 2
     - 378.4, 52.2 / 369.8, 68.1
     -
     -
     -
   * - d
     - c, groups of 16 or more, SLVT gates, SRAM leaves on the latest net
       ahead of their leaves' registers
     - 1 / 2 / 3
     - 322.4, 56.0 / 344.7, 63.1 / 329.8, 73.7
     - - / 345.5, 64.7 / -
     - - / 86,889 / -
     - seed 2: 24.1, 34.7, 12.0
   * - e
     - d, SRAM leaves nearest their leaves' registers and 10 ps ahead of
       all, two rounds
     - 1 / 2 / 3
     - 329.9, 61.0 / 340.1, 58.4 / 318.4, 43.7
     - 331.1, 73.4 / 354.2, 74.7 / 304.6, 51.7
     - 86,373 / 86,851 / 85,765
     - 19.2, 36.0, 13.2 / 26.1, 34.5, 11.9 / 21.1, 34.4, 12.8
   * - f
     - e, no SRAM on a net whose registers it would delay
     - 1 / 2 / 3
     - 309.9, 65.5 / 329.3, 54.4 / 310.5, 42.1
     - 307.8, 71.7 / 329.8, 54.3 / 296.0, 50.5
     - 86,534 / 86,891 / 85,348
     - 26.9, 38.0, 13.9 / 25.7, 28.8, 11.8 / 23.3, 32.6, 12.1

Trial f meets the bounds on all three draws, and seed 3 stays the kept draw
with 54 ps of insertion to spare and the fewest placed instances. The latest
sinks of the routed layouts are a free register on seed 1
(``u_candidate_rank.append[3]``), a free register on seed 2
(``u_motion_update.forward_record[28]``) and an MV bank SRAM on seed 3.

Power
-----

Sign-off's power check alone (``--only power``) on seed 3 of trial f gave
72.838 mW with 66.972 mW for the macros, so 5.866 mW of logic and clock
against 5.420 mW in W3 (release 1.2). ``scripts/power_breakdown.py`` puts the
rise in the clock:

.. list-table::
   :header-rows: 1

   * - uW at TT on the workload
     - W3
     - f, seed 3
   * - free-running clock tree (buffers)
     - 1,549.8 (149)
     - 1,894.0 (239)
   * - clock gates
     - 43.9 (112)
     - 123.5 (189)
   * - clock tree behind the gates (buffers)
     - 426.8 (868)
     - 433.2 (950)
   * - logic and clock
     - 5,419.6
     - 5,866.4

Every copy hangs on the free-running tree, which grew by 90 buffers to reach
them, and each copy's clock pin switches on every cycle. The goal of 6.17 mW
still holds, with 0.30 mW to spare against 0.75 mW before.

Equivalence
-----------

The equivalence check of the placed netlist against the RTL does not pass on
seed 3 of trial f (the placed netlist of trials e and f is the same). Every
run ended INCONCLUSIVE (exit 2) when its time budget ran out, with
"4676 registers have no partner" and "no relation between the registers was
found"; the first golden registers named are the above-row motion record
(512 bits behind the capture gate, which the split cut into three). The job
was tried as it stands, with ``cloned_gates: allow``, with
``clock_gates: as_enables``, with both, and with ``mode: settled`` (without
the reset) under each of the last two. ``registers: paired`` is refused
beside ``golden_x: dont_care``. Release 1.2's placed netlist passed the same
check in 27 s.

Open points
-----------

- The equivalence of the split netlist is not shown (above), so the split
  cannot go into the release as it stands.

- The skew of seed 1 is 71.7 ps against 80: its earliest sink is an MV bank
  SRAM at 236 ps, which found no net that kept the registers below it in
  time.
- The logic and clock power rose by 0.45 mW (8%). Fewer copies, such as a
  larger box or copies only for the gates that set the latency, were not
  tried.

Not merged
----------

Trial f was brought onto the flow of release 1.3, with the spare cells, as
trial T13 (seeds 1 to 3 routed, ``make layout check-clock``). It met the
bounds on all three draws: 309.3 and 74.3 ps, 320.9 and 56.4 ps, 312.7 and
57.0 ps of insertion and skew, and revision B's bank loop ended at +18.1 ps
(flow). Sign-off's own equiv and structure checks passed on seed 3. The
equivalence checker of the project's own flow, which proves the final
netlists of both revisions equal to their RTL for the release, found no
partner for 4,676 registers behind the copied gates and gave no answer
within its budget in five job variants, and logic and clock power rose by
0.45 mW. The SRAM leaf tune without the split (trial NS, seed 3) broke the
skew bound (329.0 ps, 83.9 ps). Both were taken out again, so release 1.3
builds its tree as release 1.2 did. A split in the RTL, which the
equivalence checker would see on both sides, was not tried.
