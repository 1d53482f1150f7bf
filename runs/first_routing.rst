First routing
=============

R1 took the placement of P1 through the clock tree, global and detailed
routing, fill, the final report and one scripted ECO round (``flow/eco.tcl``)
on the routed database, all by ``make layout``. The 16 SRAMs of the stacked
columns were moved onto the M4 track grid first, because pin access failed on
them.

- Clock tree: the stock tree builder, with the SRAM clock pins taken off
  before it and hung on the register leaves after it; 997 buffers, latency
  288 to 309 ps and 21 ps of skew by the builder's estimate.
- Hold: 2,494 delay cells after the tree, 3,994 after global routing, 188 in
  the ECO round, nearly all in front of the 50 ps hold of the fakeram inputs.
- Detailed routing left 13 M4 spacing markers, each between the obstructions
  of two abutting SRAMs 48 nm apart; the sign-off routing check passed.

L1, a sign-off subset on the layout before the ECO round
(``--only slack,electrical,clocks,routing,placement,macros,grid,antenna``),
gave::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   11 of 13 items passed
         slew/func/SS: 12 pins over; worst hold21150/Y 0.3581 ns (at most 0.32)
   PASS  routing, placement, grid, macros, clocks
   clock_latency_ns=0.281 clock_skew_ns=0.055 setup_slack_ns=0.0446 hold_slack_ns=0.0094

The slew misses are hold delay cells driving long wires. The ECO round
resized 16 drivers by repair_design and added 188 hold cells; its result has
not been seen by the sign-off command yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO round (L1, sign-off)
     - after it (R1, flow's extraction)
   * - SS setup WNS (ps)
     - 44.6
     - 34.2
   * - FF hold WNS (ps)
     - 9.4
     - 9.9
   * - slew misses
     - 12
     - not checked

Not run on R1: the whole sign-off (power, IR drop, DRC, LVS, gate simulation,
equivalence of the final netlist, corners, sdc) and the own checks on the
final netlist. The clock tree is the builder's, not the plan's trunk and
H-tree.
