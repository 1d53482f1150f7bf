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

RTL split (release 1.4)
-----------------------

Release 1.3's flow missed the bound on two of its three draws. On the routed
layouts of seeds 1 to 3 (13a3b39 with ``make gate-tree``, excerpt in
``clock_gates_1.3.txt``) the own check read 352.7, 363.8 and 339.5 ps, and
the latest sink was an above-row SRAM each time, 5 to 14 ps after the latest
register. The latest registers sat behind gates whose registers spread over
more than the 80 um box of trial b:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Box (um), latest register (ps), seeds 1 / 2 / 3
     - Read by
   * - left context records and corner entries (48 gates)
     - 62 each
     - up to 47 x 201, 340.1 / 47 x 186, 349.7 / 16 x 129, 309.9
     - the candidate logic, bits 27:0 and 63:56 in one clump and bits 55:28
       in another (seed 1: y 62 to 104 um and 153 to 243 um)
   * - warp result
     - 512
     - 129 x 211, 327.9 / 122 x 160, 348.3 / 69 x 163, 311.2
     - the list output, model m into its quarter m
   * - list output quarters (4 gates)
     - 128 each
     - 121 x 176, 347.1 / 86 x 172, 339.5 / 137 x 126, 314.6
     - the output pins; no field of a quarter lay together on all draws
       (halves 59 x 117 to 121 x 172 um), so these were not split

The MV bank's two gates (57 x 136 um on seed 1) keep their structure for
revision B, and the candidate rank's stage 9 slots spread alike (70 x 83 to
81 x 106 um for each 56-bit slot), so neither was split.

The RTL now gives each left record and corner entry two gates on its enable
(bits 27:0 with 63:56, and bits 55:28) and the warp result one gate for each
ranked model, 51 gates more (c66b6e5). The SRAM leaf tune of trial f came
back with it (880df74). Each trial below is the flow at that point on seeds
1 to 3, routed, read by the own clock check (insertion, skew in ps). Placed
instances are counted without the spare pool. Revision B is the ECO on seed
3, with its worst setup slack at SS from the flow, which is the bank loop.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Seed 1
     - Seed 2
     - Seed 3
     - Placed without spares
     - Revision B (ps)
   * - g
     - RTL split and trial f's SRAM tune
     - 337.7, 55.8
     - 345.1, 72.4
     - 314.3, 53.1
     - 86,650 / 87,242 / 86,846
     - -250.4
   * - h
     - g without the corner entries' split
     - 320.0, 43.0
     - 339.5, 50.7
     - 358.5, 91.0
     - 86,761 / 86,979 / 87,019
     -
   * - i
     - g, the compare pool beside the count registers
     - 321.4, 65.8
     - 344.0, 60.3
     - 326.5, 67.8
     - 86,408 / 87,557 / 85,543
     - stopped, 80 slew buffers
   * - j
     - g, the type compared beside the counts and the key beside the write
       register; weaker SRAM leaf buffers tried
     - 332.9, 41.9
     - 345.1, 57.8
     - 318.5, 35.8
     - 86,450 / 87,241 / 86,592
     - -201.6
   * - k
     - j with gates for the write register's side in its pool
     - 343.8, 61.4
     - 329.7, 44.2
     - 329.5, 46.1
     - 87,195 / 86,790 / 86,280
     - -277.4 (seed 2: -516.9)
   * - l
     - k, the bank's control registers in a region beside the MV bank
     - 365.0, 61.4
     - 345.9, 40.0
     - 334.3, 47.4
     - 87,435 / 89,700 / 90,394
     - +21.0
   * - m
     - k, the write register moved beside the counts after global placement
     - 346.0, 49.2
     - 328.5, 43.8
     - 322.9, 38.1
     - 88,021 / 87,408 / 86,476
     - -846.2
   * - n
     - m, the results made on both sides, more strong buffer spares
     -
     -
     - 338.2, 41.4
     - 86,531
     - -376.8
   * - o
     - k, the results made on both sides, more strong buffer spares (L5)
     - 343.6, 57.5
     - 335.9, 62.5
     - 313.0, 41.9
     - 87,024 / 87,253 / 86,749
     - +17.2

Release 1.3 on the same seeds: 352.7, 50.1 / 363.8, 60.9 / 339.5, 64.3, and
87,078 / 88,538 / 86,809 placed without spares.

Trial o is kept. Every draw meets 350 and 80 ps, and seed 3, the kept one,
reads 313.0 and 41.9 ps against 330 and 65. After the split the left
context's gates hold 28 or 34 registers within about 20 x 107 um, and their
latest registers read 312 to 321 ps on seed 1 against 340 before. The
latest sinks are now free registers (``u_motion_update.forward_record`` on
seed 1) or an SRAM (seed 2), not the split gates.

The draw moves the bank's registers too. On release 1.3's seed 3 the write
register, the answer's type bits and the count and pointer registers lay
within about 80 um, and on the new placements the counts stood 150 um east
of the write register, so release 1.3's bank rule gave -250.4 ps. Trials i
to o changed revision B's rule and the spare pools, since revision A's
netlist is the same in all of them. Holding the registers in a region
(trial l) closed the loop but added 3,600 repair buffers and broke the
tree on seed 1, and moving the write register (trial m) left the answer's
key taps far from the compare. Trial o compares the type beside the counts,
the key beside the write register, and makes the results on both sides.
The bank loop then has 17.2 ps at SS (flow), against 45.0 ps in RB7.

The trials of this section ran at four threads each, up to three at a
time. Revision B was built on seed 3 of every trial but h, and on seed 2 of
trial k. Trial n was laid out on seed 3 alone. Trial o's seed 3 is L5,
which REL5 rebuilt to the same DEF.

Power of the split
~~~~~~~~~~~~~~~~~~

Sign-off's power check on L5 (run REL5A, the same layout as REL5) gave 72.609 mW on the workload, 5.631 mW of it
logic and clock, against 5.550 mW in release 1.3 and the goal of 6.17 mW.
The clock took 2.190 mW against release 1.3's 2.118 mW, so the split cost
0.072 mW of clock power and 0.081 mW in all, a sixth of what trial f's copies
cost (0.45 mW). ``scripts/power_breakdown.py`` on L5
(``power_breakdown_L5.txt``): the free-running tree has 191 buffers (1.648
mW), the 163 gates take 0.059 mW, and the 1,164 buffers behind the gates
0.467 mW. The 51 new gates hang on the free tree with the others, and the
clock pins of all 163 gates load it with 357 fF.
