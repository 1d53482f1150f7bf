Power recovery
==============

Release 1.2 lowers the logic and clock power on the workload (sign-off's
power less the macros' estimate) from 6.589 mW in release 1.1 to the figure
of run REL3 below, against a goal of 6.17 mW, 5% below release 1.0's 6.495
mW. Every other target of release 1.0 holds. The die may shrink but not grow
past release 1.1's 54,140 um2.

Measurement
-----------

``scripts/power_breakdown.py`` splits the power that sign-off's power check
computed, instance by instance, on the workload at TT, into classes and
units. It reads the check's own folder (``power/instances.tsv``, the
activity it annotated, the TT SPEF and the exported DEF), so its figures are
sign-off's, and it checks that the non-macro instances add up to sign-off's
figure. ``scripts/clock_tree_compare.tcl`` compares two clock trees level by
level. The outputs on release 1.1's layout L2 (run REL2) are in
``power_breakdown_L2.txt`` and ``power_tree_R7_L2.txt``. The main figures:

.. list-table:: L2, REL2 (uW at TT on the workload)
   :header-rows: 1

   * - Class
     - Cells
     - Power
     - Share
   * - registers on the free-running clock
     - 2,005
     - 1,984
     - 30.1%
   * - clock tree, free-running part
     - 176
     - 1,881
     - 28.5%
   * - other combinational logic
     - 62,276
     - 1,026
     - 15.6%
   * - registers behind a clock gate
     - 11,168
     - 726
     - 11.0%
   * - clock tree behind the gates
     - 832
     - 345
     - 5.2%
   * - electrical-repair buffers
     - 3,590
     - 270
     - 4.1%
   * - timing buffers and inverters
     - 4,025
     - 162
     - 2.5%
   * - port buffers, hold cells, clock gates, pclk
     - 2,422
     - 196
     - 3.0%
   * - all
     - 86,494
     - 6,589
     - 100%

- A register on the free clock took about 1 uW, one behind a gate 0.065
  uW. The clock pin's internal power is most of it, and it is paid on every
  edge whatever the data does. Of the 2,005 free registers, 1,778 change on
  fewer than 5% of the cycles (1.73 mW), and 1,764 of those are enable
  registers whose multiplexer holds the value. The largest are the list
  output register (512 bits, 0.52 mW), the answer register (192), the MV
  bank's counts, pointers and write register (318), the warp translations
  (128), the temporal beat (111) and the header entries (128).
- The free part of the tree switches 6.3 pF of wire and pins on every cycle.
  Its 176 buffers and the clock pins of the free registers, the SRAMs and
  the gates make up the 1.88 mW; the 832 buffers behind the gates take 0.35
  mW, because their clocks run on about 5% of the cycles.
- Leakage is 0.128 mW of logic, 0.107 mW of it in the 7,097 SLVT cells
  (1,016 of them the tree). Moving cells to a higher threshold voltage after
  routing can win at most about 0.1 mW, and the one such trial of release
  1.1 broke setup, so the recovery stage after routing was not built.
- Signal wire is 1,079 mm and 198.5 pF. Electrical-repair buffers drive 21%
  of it, mostly the SRAM write-data fan-outs of the warp model banks (each
  net 55 x 175 um, toggling on 2% of the cycles), so it switches little: all
  signal wire takes 1.10 mW, the clock wire 0.43 mW of it.

The tree's growth from 961 buffers (release 1.0) to 1,016 (release 1.1) is
compared in ``power_tree_R7_L2.txt``, with release 1.0 rebuilt from 32e21ac
to the tree stage. Behind the gates it grew by 50, 66 of them behind the 32
left context gates, whose registers lay more spread out (mean box 4,452 um2
against 2,583) and were cut into small leaves by the 40 um cluster limit;
the free tree grew by 12 and pclk's fell by 7. Which change of release 1.1
spread those registers was not traced.

Changes
-------

Each change was laid out on seeds 1, 2 and 3 of global placement. The placed
count is sign-off's ``placed_cells`` (standard cells, macros not counted).
Insertion and skew are the own clock check's measure at SS on the flow's
extraction (midway between early and late), over every sink with the SRAMs.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed, seeds 1 / 2 / 3
     - Insertion, ps
     - Power, mW
     - Kept
   * - L2 (1.1)
     - release 1.1 (seed 2 of A40)
     - 88,260 / 86,494 / 87,672
     - 310.6 (seed 2)
     - 6.589 (seed 2)
     -
   * - G
     - 19 clock gates on about 1,330 registers that load once a block or less
     - 86,838 / 87,976 / 87,987
     - 340 / 348 / 335
     - 4.832 / 4.858 / 4.857
     - in part, see S to W
   * - J
     - G, SRAMs on leaf buffers of their own
     - 89,326 / 87,780 / 86,833
     - 364 / 366 / 379
     -
     - the SRAM leaf, see W
   * - K
     - J, tree builder's skew limit 48 ps
     - seeds 2 and 3 as J, byte for byte
     -
     -
     - no effect
   * - S
     - J, list output register on four gates
     - 88,570 / 86,769 / 87,016
     - 359 / 334 / 324
     -
     - yes
   * - T
     - S without the SRAM leaf
     - 89,172 / 87,513 / 87,497
     -
     -
     - no
   * - V
     - S, answer register back on the free clock
     - 86,619 / 87,799 / 87,133
     - 349 / 355 / 388
     -
     - yes
   * - W
     - V, forwarding, open block and active configuration registers back on
       the free clock, SRAM leaf driven by the net that reaches it first
     - 87,851 / 88,562 / 85,562
     - 376 / 353 / 316
     - 5.420 (seed 3)
     - yes, seed 3

- **Clock gates (G).** Synthesis lost 1,698 cells, the enable multiplexers,
  and power fell by 1.74 mW on each seed, far beyond the spread of 0.026 mW.
  The placed count did not fall: the port-fed registers lost the
  multiplexer's delay and took about 460 hold cells at their inputs, and
  hold cells at the SRAM inputs rose from 585 to about 1,100.
- **SRAM leaves (J).** The SRAM clock pins are hung on the tree after it is
  built, on the earliest of the four nearest free leaves. With about 1,330 more
  registers gated, the nearest free leaves lay up to 118 um from an SRAM, and
  the SRAM took that leaf's long wire. A buffer of its own beside the clock
  pin, fed from the net above the leaf, halved the hold cells at the SRAM
  inputs (702 against 1,093 on seed 3).
- **Late tree (S, V, W).** The tree builder balances every sink to its
  slowest branch. A gate whose registers are read all over the die carries
  a branch that spans it: the gated list output register spanned 260 um of
  the west edge, the active configuration set 212 um, and those branches
  made the whole tree 30 to 45 ps later, past the 350 ps bound of the own
  clock check. The list output register got a gate for each quarter, and
  the forwarding, open block and active configuration registers (0.19 mW
  between them) went back to the free clock.
- **Answer register (V).** Gated, the answer register was clocked 60 ps
  after the MV bank, and revision B's bank compare, which starts at its type
  and inter bits, missed setup by 81.8 ps on J seed 3. It went back to the
  free clock, so revision B is the same script on the new base.
- **Skew limit (K).** The tree builder kept its tree at 48 ps, byte for byte,
  so the limit stays 30 ps.
- **Tie merge.** The floorplan's merge of the warp bank's tie cells was
  split again by repair after placement. It is removed.

Not tried: placement regions for the merge and rank cones, and power
recovery after routing. With the goal met by 0.75 mW and the logic's
leakage at 0.13 mW, neither was needed for power.

Spread between draws
--------------------

The draw of global placement moves the placed count by up to 3,000 and the
tree's latency by up to 60 ps on the same netlist (W: 376, 353 and 316 ps of
insertion). Only seed 3 of W meets the 350 ps bound with room, so the flow
pins it. A later change of any input redraws the placement, and the tree may
then miss the bound. The cause is in the gated branches that span the die:
on W seed 1 the deepest was the warp result gate (512 registers over 130 x
248 um), whose clock pin had to be reached at 175 ps.

Result
------

The release run REL3 rebuilt W seed 3 as L3, its final DEF equal to W3's,
and revision B on it (RB6). From sign-off (``power_breakdown_L3.txt``):

.. list-table::
   :header-rows: 1

   * - mW on the workload at TT
     - L2 (1.1)
     - L3 (1.2)
     - RB6 (1.2, B)
   * - power
     - 73.585
     - 72.390
     - 72.401
   * - macros' estimate
     - 66.996
     - 66.971
     - 66.974
   * - logic and clock
     - 6.589
     - 5.420
     - 5.427
   * - clock
     - 2.273
     - 2.043
     - 2.046
   * - registers
     - 2.728
     - 1.903
     - 1.904
   * - combinational
     - 1.588
     - 1.474
     - 1.476
   * - placed instances
     - 86,494
     - 85,562
     - 85,682

The registers on the free clock fell from 2,005 to 1,038 and from 1.98 to
1.03 mW. The logic and clock power meets the goal of 6.17 mW in both
revisions with 0.74 mW to spare, 16.6% below release 1.0's 6.495 mW. The
placed-instance goals (85,000 and 85,300) are still missed and stay pending;
release 1.1's counts are not exceeded.
