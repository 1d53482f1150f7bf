Integration notes
=================

napoli is one hard block per decoder core, so the media chip places two
copies. Each copy is a flat layout with its own clock tree, grid and scan
chains. This note lists what the core integrator receives and what the core
must do around the block. The interface specification has the port behaviour
in full.

Hand-off views
--------------

``make views`` builds them from a clean checkout, for revision A and
revision B alike.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``build/views/napoli.gds``
   * - abstract
     - ``build/views/napoli.lef``
   * - timing
     - ``build/views/napoli_slow.lib``, ``napoli_fast.lib``
   * - netlist
     - ``build/views/napoli.v``
   * - parasitics
     - ``build/views/napoli.spef``
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``

Revision B's views carry the suffix ``_eco``.

Placement in the core
---------------------

- The parser's ports (``hdr_``, ``sel_``, ``lst_``) are on the west edge,
  the temporal field (``tmv_``) on the north edge, APB and scan on the south
  edge. ``clk`` enters within 5 um of the southeast corner, where the core's
  clock spine ends, with ``rst_n`` beside it.
- The block's supply pins are on M9. Signal routing inside the block stops at
  M7, so the core can route over it on M8 and M9 only where the grid leaves
  room.
- The static IR drop limit of 3% is the block's share. The core's own drop
  down to the block's M9 pins adds to it and must be budgeted at the core
  level.

Clocks and resets
-----------------

- ``clk`` is 850 MHz. Port budgets are 470 ps on the parser ports and 590 ps
  on ``tmv_``, counted from the mean clock arrival at the block's registers;
  the block's insertion delay is at most 350 ps.
- ``pclk`` is 100 MHz and asynchronous to ``clk``. APB budgets are 5 ns.
- ``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized
  inside the block. Either can be asserted alone.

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
