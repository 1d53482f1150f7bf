Area recovery for release 1.1
=============================

Release 1.0 placed 94,907 instances in revision A (R7). The function itself,
synthesized, is about 75,000 cells, so about 19,900 came from the layout
flow. This record classes those cells by the step that added them and by the
pins they serve, fixes each class at its cause, and lists every trial.

Measurement
-----------

We rebuilt R7 at 804b2ba (``make layout``, the same DEF as release 1.0) and
classed its cells with ``make size`` and ``make hold-breakdown``
(scripts/repair_breakdown.py and scripts/hold_scenarios.tcl). The full tables
are in `area/R7_breakdown.txt`.

.. list-table:: R7, cells added after synthesis
   :header-rows: 1

   * - Step (name prefix)
     - Cells
     - Of which inverters
     - Buffers
     - Delay cells
   * - timing buffering (``rebuffer``), placement and setup repair
     - 11,919
     - 7,736
     - 3,680
     - 464
   * - hold repair (``hold``)
     - 5,989
     - 0
     - 12
     - 5,977
   * - clock tree
     - 961
     - 0
     - 961
     - 0
   * - port buffers
     - 802
     - 0
     - 569
     - 233
   * - electrical repair (``load_slew``)
     - 179
     - 0
     - 169
     - 10

The placement stage's log shows where the timing buffering came from.
Timing-driven global placement repaired twice, at overflows of 0.3 and 0.18,
and kept both repairs: 12,116 ``rebuffer`` cells stood in the design after
global placement, before the clock tree existed, and 7,736 of those left in
the final netlist are inverters, built as pairs. Electrical repair after
placement then found only 62 slew violations. After the tree, setup repair
removed 2,070 buffers and inserted 1,503; hold repair inserted 2,089 after
the tree and 3,798 after global routing.

The hold cells are grouped into chains, each named by what drives its head
and what its tail reaches, and each chain by the corner and mode of least
hold slack at its ends (the flow's extraction, one corner and one mode a
run; ties within 0.5 ps count to both modes):

.. list-table:: R7, hold cells by path
   :header-rows: 1

   * - Path
     - Chains
     - Cells
     - Corner of least slack
     - Mode
   * - flop QN to a flop's scan input
     - 3,663
     - 4,871
     - FF
     - 4,831 in functional mode only, 40 in both
   * - logic to a flop's data input
     - 282
     - 489
     - FF
     - 395 in both modes, 94 functional only
   * - logic or a flop to SRAM inputs
     - 418
     - 477
     - FF
     - 251 in both, 226 functional only
   * - input ports, other
     - 105
     - 152
     - FF
     - mostly both

Every hold cell is bound at FF. Of the 13,288 scan links (a flop's QN to the
next flop's scan input), 9,536 joined flops on two different clock leaves,
because the chains were stitched by place before the tree, and 3,827 of
those needed hold cells. Only 71 of the 3,752 links within one leaf did.

The scan inputs are idle in functional mode, yet their hold slack was least
there: the scan flop's Liberty keeps a hold check at its scan input with the
enable low, and the flow repairs it as any other.

Fixes
-----

The trials below ran on uncommitted variants of the flow, each from
synthesis to GDS in about five minutes at four threads. Where a figure is
given for several placements, the global placement seed was changed with
``GLOBAL_PLACEMENT_ARGS=-random_seed N``; one layout alone varied by up to
2,400 instances between seeds, so a change under about 600 instances in one
trial is not told apart from that spread.

Each class was fixed at its cause:

- **Scan links between leaves.** The chains are stitched again after the
  tree (flow/scan_stitch.tcl, sourced from the tree stage's hook), each
  chain visiting the flops of one clock leaf in a row, and each run of six
  neighbouring leaves ordered from the latest clock to the earliest. Hold
  cells fell from 5,989 to about 1,600 (A1), the scan share from 4,871 to
  about 300 (A27).
- **Buffering kept from placement.** Timing-driven placement now keeps none
  of its repairs (``GPL_KEEP_OVERFLOW = 0``), and repair gives slack beyond
  its target back for area (``set_opt_config -spend_slack 1``, set once at the
  floorplan). Together 2,000 instances (A4).
- **Inverter pairs.** Setup repair after the tree runs with the inverters,
  clock inverters included, barred, and a first pass sizes, swaps and
  rebuilds logic before any buffer is added (A10, A13, A14, A28).
- **Weak drivers of wide nets.** Before electrical repair each driver of a
  net that breaks the slew or capacitance limit is sized up a step at a time
  in its own family (flow/resize_pre.tcl). On the placement of A9, electrical
  repair then inserted 3,700 buffers where it inserted 5,800 without it.
- **Long hold chains.** Hold repair uses the two larger delay cells only
  (A29), and each SRAM's clock pin goes on the earliest of its four nearest
  register leaves (A34).
- **Tie cells.** The floorplan merges the tie cells of the warp model bank's
  128 constant data pins into one (flow/floorplan_post.tcl), but the repair
  after placement splits them again (RSZ-9912, 127 added), so the 163 tie
  cells stand as before. The merge was found undone only in L2, whose
  placement was already signed off, and is left in 1.1 with no effect on the
  count.

Several other ideas were tried and dropped (table below). Synthesis keeps
every register at its RTL polarity under the register policy that sign-off's
rtl check needs, and dropping the same-polarity rule left the netlist byte for
byte the same (A7). Of the 5,097 QN inverters, only 1,373 are the lone load of
their flop, and for 513 of those the data gate has an unbarred complement, so
moving the inversion into the data gate would save at most about 500 cells
and store the complement of the RTL's registers, which the name-paired
equivalence checks do not follow. It was not tried.

The first outline from 52% utilization (A9 to A39) took the synthesized
netlist before the scan swap, so the core came out 4% smaller than 52% of the
netlist as placed, and global routing overflowed in the west band in most
draws. The scan swap now runs before the core is sized (A40), and the core is
52% of the netlist that the floorplan check measures.

.. list-table:: Trials, worst setup slack at SS in the flow's final report
   :header-rows: 1

   * - Run
     - Change
     - Placed
     - Setup (ps)
     - Kept
   * - A0
     - R7 rebuilt, release 1.0 flow
     - 94,907
     - +24.1
     - base
   * - A1
     - scan chains stitched again by clock leaf after the tree
     - 91,278
     - +19.4
     - yes
   * - A2
     - A1, timing-driven placement keeps none of its buffering
     - 90,508
     - +43.6
     - yes
   * - A3
     - A1, repair gives slack beyond its target for area
     - 91,259
     - +59.4
     - with A2
   * - A4
     - A2 and A3
     - 89,275
     - +23.2
     - yes
   * - A5
     - A1, inverters barred while placement buffers (buffering kept)
     - 89,996
     - +17.5
     - no, A4 better
   * - A6
     - A1, repair prices area higher (area per period 0.3)
     - 92,022
     - +27.9
     - no
   * - A7
     - synthesis without the same-polarity rule
     - netlist unchanged
     - not laid out
     - no effect
   * - A8
     - A2, synthesis builds the fan-out trees
     - stopped in global routing (overflow 754)
     -
     - no
   * - A9
     - A4 on an outline from 52% of the synthesized netlist
     - 88,635
     - +35.7
     - outline corrected in A40
   * - A10
     - A9, inverters barred while setup repair buffers
     - 87,766
     - +23.2
     - yes
   * - A11
     - A9, smallest buffers barred in electrical repair, leaves of 40
     - 89,276
     - +17.3
     - no
   * - A12
     - A9, sizing before buffering (inverter bar not yet working)
     - 88,095
     - +24.2
     - yes
   * - A13
     - A12 with the inverter bar working
     - 87,376
     - +22.3
     - yes
   * - A14
     - A13, clock inverters barred too
     - 86,943
     - +25.2
     - yes
   * - A15, A16
     - A14, placement density 0.72 and 0.67
     - stopped in detailed routing
     -
     - no
   * - A17
     - A14, synthesis at high effort
     - 86,354
     - +20.1
     - no, see A32
   * - A18
     - A14, placement buffering kept, inverters barred there
     - 88,100
     - +24.1
     - no
   * - A19
     - A14, sizing aims at 260 ps of slew
     - 86,966
     - +22.3
     - no
   * - A20
     - A14, inverters barred in the repair after global routing
     - 86,974
     - +0.9
     - no
   * - A21
     - A14, leaf clusters up to 60 um across
     - 87,531
     - +19.5
     - no, hold cells rose by 1,100
   * - A22
     - A14, stronger timing weights in placement
     - 86,636
     - +21.8
     - no
   * - A23
     - A14, repair at high effort
     - 87,377
     - +19.6
     - no
   * - A24
     - A14, synthesis aims at 90% of the period
     - 88,368
     - +18.8
     - no
   * - A25
     - A14, routability-driven placement off
     - 86,943
     - +25.2
     - no effect
   * - A26
     - A14, timing-driven placement off
     - 87,348
     - +23.4
     - no
   * - A27
     - A14, runs of six leaves ordered by clock arrival in each chain
     - 87,057
     - +24.2
     - yes (scan hold cells 385 to 284)
   * - A28
     - A27, a setup pass without buffers first
     - 86,386
     - +20.8
     - yes
   * - A29
     - A27, hold repair with the two larger delay cells only
     - 86,421
     - +21.5
     - yes
   * - A30, A31
     - A27, setup repair margin -15 ps after the tree, -10 ps throughout
     - 86,591, 86,485
     - +24.6, +14.9
     - no, a margin given away
   * - A32, A33
     - A28 and A29 with synthesis at high effort, also with A22
     - 87,634, 87,734
     - +18.3, +16.6
     - no
   * - A34, A35
     - A32, SRAM clock on the earliest of its four nearest leaves, also with an own scan enable tree
     - 87,862, 88,186
     - +22.1, +19.5
     - SRAM leaf yes; own tree no (its fast edge needed hold cells)
   * - A36
     - A28 and A29, seeds 1, 2, 3 of global placement
     - 86,550, 86,172, 88,581
     - +22.7, +25.0, +13.2
     - the spread between draws
   * - A37
     - A36, synthesis at maximum effort, seeds 1, 2 (seed 3 overflowed global routing)
     - 88,050, 85,677
     - +21.5, +21.8
     - no
   * - A38
     - A36 with the SRAM leaf and the merged tie cells, seeds 1, 2, 3
     - stopped, 85,871, 87,565
     - +23.7, +20.0
     - yes; global routing overflowed in the west band
   * - A39
     - A38, placement resumed with the repair's buffers, density 0.58, routability target 0.9, wider west band
     - 87,733 to 91,251
     -
     - no
   * - A40
     - A38 on the corrected outline (scan flops swapped before the core is sized), seeds 1, 2, 3
     - 88,260, 86,494, 87,672
     - +25.6, +24.5, +23.1
     - yes, seed 2
   * - A41
     - A40, placement resumed with the repair's buffers, seeds 1 and 3
     - 88,447, 87,975
     - +16.3, +14.3
     - no; overflow 192 and 9 against 284 and 243

Result
------

The flow of release 1.1 (f6c0b5c) with the second draw of global placement
built L2: 86,494 placed instances, 8,413 fewer than R7. Sign-off FA1 on L2
and the release run REL2 passed every check but the goals: placed instances
86,494 against 85,000, and logic and clock power 6.589 mW against 6.48 (73.585
mW in all, macros 66.996 mW). Release 1.0 read 6.495 mW before rounding. Of
the rest, the clock takes 2.273 mW (2.202 in release 1.0) with 1,016 tree
buffers against 961, and registers 2.728 mW (2.698). A trial that moved
logic cells with setup slack over 150 ps from SLVT and LVT to the regular
threshold voltage on L2's routed database broke setup by 277 ps, so no such
recovery is in the flow. Both goals stand in ``signoff/pending``.

.. list-table:: L2 against R7
   :header-rows: 1

   * - Figure
     - R7 (release 1.0)
     - L2 (release 1.1)
   * - placed instances
     - 94,907
     - 86,494
   * - hold cells
     - 5,989
     - 1,193
   * - timing buffering, of it inverters
     - 11,919, 7,736
     - 4,025, 724
   * - electrical repair
     - 179
     - 3,590
   * - die
     - 185.313 x 293.909 um
     - 184.761 x 293.026 um
   * - setup, hold at sign-off
     - +35.7 ps, +10.1 ps
     - +34.6 ps, +12.1 ps
   * - own clock check, insertion and skew at SS
     - 314.5 ps, 45.1 ps
     - 310.6 ps, 36.1 ps
