Hand-off views
==============

V1 and V2 are ``make views`` followed by ``make views-fails`` at 976f0eb.
V1 is revision A, built from the routed layout of R3 (4f987b1). V2 is
revision B, built from the ECO stage's routed layout as it stood in that
stage's own work at 355ecac, copied into the build folder. V2 was repeated at
f8d91cf on that stage's layout of 35eb5f3 with changes not yet committed, and
gave the same figures. It will be repeated once ``make views`` can build
revision B from a clean checkout. Both runs took two minutes in all on four
threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - V1 (revision A)
     - V2 (revision B)
   * - GDS, LEF, netlist, SPEF (MB)
     - 156.5, 0.2, 12.6, 178.9
     - 157.5, 0.2, 12.7, 180.6
   * - slow and fast model (MB)
     - 2.4, 2.4
     - 2.4, 2.4
   * - ports in every view
     - 1,009 and two supplies
     - 1,009 and two supplies
   * - registers on ``clk``
     - 13,171
     - 13,172
   * - mean ``clk`` arrival with the port driver, slow and fast (ps)
     - 304.06, 200.37
     - 304.18, 200.44
   * - ``clk`` clock tree path in the models, slow (ps)
     - 263.3 to 318.4
     - 263.4 to 319.7
   * - ``clk`` clock tree path in the models, fast (ps)
     - 177.3 to 212.7
     - 177.3 to 214.3
   * - port slacks through the model against the layout's
     - 1,958 a corner, within 1.0 ps
     - 1,958 a corner, within 1.01 ps
   * - arcs of each model
     - 421 setup, 419 hold, 560 outputs, 2 clocks
     - the same

Report lines of V1:

::

   PASS  LEF: block napoli, 185.313 x 293.909 um, 1 ground pins, 1 power pins, 1009 signal pins
         signal pins by edge: west 777, north 130, south 102, east 0
   PASS  GDS: top cell napoli, 185.313 x 293.909 um as in the LEF, 295 cells, 43 layers, 1011 pin labels, 5 macros without layout
   PASS  Liberty napoli_slow: 1009 pins, 981 ports timed in the layout, each with its arcs
         arcs: 1120 Reg Clk to Q, 419 hold, 2 max clock tree path, 2 min clock tree path, 2 period, 421 setup, 2 width
         rst_n setup: 1019.4 ps through the model, 763.4 in the layout, which bounds it by set_max_delay
   PASS  model napoli_slow: 1958 port slacks within 3 ps of the layout's (worst setup +0.87 ps at lst_data[334], hold -1.00 ps at lst_data[459])
   PASS  pins: LEF, GDS labels and both models carry the 1009 ports of the netlist
   PASS  SDC napoli_func_slow.sdc: read against napoli.v (1009 ports) without a message
   FAIL  SDC missing_port.sdc: messages while reading it against napoli.v
   Warning 366: missing_port.sdc line 16, port 'lst_parity' not found.

V2 adds ``PASS  abstract: revision B's LEF is revision A's``.

Notes
-----

- The mean arrival is taken from the flow's own extraction. Sign-off F3
  extracts afresh and read 306.27 ps at SS and 203.58 ps at FF for the same
  layout.
- The 28 ports without arcs are the two clocks, ``scan_en`` (held by case
  analysis) and the 25 inputs that the design does not read.
- The model's arcs leave out path exceptions with ``-to`` or ``-through``.
  Only the reset ports are affected, and the check lists them apart.
- Not run: the views in a core's own layout and timing, the typical corner,
  and any check of the SPEF beyond the copy that the models were timed with.
