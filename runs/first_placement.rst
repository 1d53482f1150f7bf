First placements
================

P0 placed the first complete RTL on the designed floorplan. The slow corner
missed by 58.8 ps on 70 endpoints in two units::

   u_warp_unit        61  -58.8  u_left.read_model[103] -> u_extend.column_term[27]
   u_temporal_buffer   9  -32.2  entry[0] -> product_row[31]

The warp path left a scan flop (143 ps clock-to-output into 11 fF), crossed
two repeaters of 90 ps each, and then did about 800 ps of extension
arithmetic in one stage. The temporal path started from a register with a
fanout of 18 (194 ps) into the scaling multiply. P0 ran on an RTL snapshot
taken while the warp and temporal units were still being written; their
final versions, committed in 61df0f9 and 37e9481, no longer have these
paths.

P1 placed the RTL of commit fbf34a4 from a clean checkout, as CI does::

   setup wns -9.1 ps, tns -10.6 ps (slow corner, placement parasitics)
   core 180.95 x 289.44 um, utilisation 53.7% (cells 13124 um2, macros 14987 um2)
   u_temporal_buffer   1   -1.4  factor[1] -> product_row[28]
   u_warp_unit         1   -9.1  u_solver.u_gain_u.x_high[7] -> numerator_fits

.. list-table::
   :header-rows: 1

   * - Figure
     - P0
     - P1
   * - WNS at SS (ps)
     - -58.8
     - -9.1
   * - TNS (ps)
     - -1,552.7
     - -10.6
   * - failing endpoints
     - 70
     - 2
   * - standard cells
     - 96,713
     - 87,834
   * - SLVT share
     - 3.3%
     - 4.5%

The core now sizes itself from the netlist for 52% at the floorplan, with
the macro columns scaled to it. Global routing's estimate after P1 says the
design will route; the tightest gcell, in front of the MV bank's pin face,
asks for 113%. Hold was not analysed at placement.
