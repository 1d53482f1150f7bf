Hand-off views
==============

V6: the layouts of release 1.2
------------------------------

V6 is the ``make views views-fails`` step of the release run REL3 at
0b8f4fb, on L3 (revision A) and RB6 (revision B). Every view read and every
check passed, and the bad constraints file failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - GDS, LEF, pins
     - 184.302 x 292.291 um, 1,009 signal pins, 5 macros without layout
     - the same; the LEF equals revision A's
   * - slow model against the layout's port slack (limit 3 ps)
     - setup +0.96 ps at ``lst_data[86]``, hold -0.91 ps at ``lst_data[307]``
     - +0.92 ps and -0.91 ps
   * - fast model
     - setup -0.41 ps at ``lst_data[253]``, hold -0.44 ps at ``lst_data[244]``
     - -0.41 ps and -0.44 ps
   * - mean ``clk`` arrival with the driver, slow and fast
     - 287.14 and 191.37 ps over 13,173 registers
     - one register more
   * - constraints, four files a revision
     - read without a message
     - read without a message

Report lines of V6, revision A::

    PASS  model napoli_slow: 1958 port slacks within 3 ps of the layout's (worst setup +0.96 ps at lst_data[86], hold -0.91 ps at lst_data[307])
    PASS  model napoli_fast: 1958 port slacks within 3 ps of the layout's (worst setup -0.41 ps at lst_data[253], hold -0.44 ps at lst_data[244])
    PASS  abstract: revision B's LEF is revision A's

V5: the layouts of release 1.1
------------------------------

V5 is the ``make views views-fails`` step of the release run REL2 at
5185a44, on L2 (revision A) and RB5 (revision B). Every view read and every
check passed, and the bad constraints file failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - GDS, LEF, pins
     - 184.761 x 293.026 um, 1,009 signal pins, 5 macros without layout
     - the same; the LEF equals revision A's
   * - slow model against the layout's port slack (limit 3 ps)
     - setup +0.86 ps at ``lst_data[154]``, hold -0.87 ps at ``lst_data[192]``
     - +0.84 ps and -0.87 ps
   * - fast model
     - setup -0.41 ps at ``lst_data[472]``, hold -0.45 ps at ``lst_data[31]``
     - -0.40 ps and -0.46 ps
   * - mean ``clk`` arrival with the driver, slow and fast
     - 287.59 and 190.75 ps over 13,173 registers
     - one register more
   * - constraints, four files a revision
     - read without a message
     - read without a message

Report lines of V5, revision A::

    PASS  model napoli_slow: 1958 port slacks within 3 ps of the layout's (worst setup +0.86 ps at lst_data[154], hold -0.87 ps at lst_data[192])
    PASS  model napoli_fast: 1958 port slacks within 3 ps of the layout's (worst setup -0.41 ps at lst_data[472], hold -0.45 ps at lst_data[31])
    PASS  abstract: revision B's LEF is revision A's

V4: the released layouts of 1.0
-------------------------------

V4 is ``make views views-fails`` at dd72c99 on R7 (revision A) and RB4
(revision B), the layouts of release 1.0. Every view read and every check
passed, in about four minutes on four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - revision A (R7)
     - revision B (RB4)
   * - GDS, LEF, netlist, SPEF (MB)
     - 157.0, 0.2, 12.6, 181.3
     - 158.1, 0.2, 12.6, 182.9
   * - slow and fast model (MB)
     - 2.4, 2.5
     - 2.4, 2.5
   * - ports in every view
     - 1,009 and two supplies
     - 1,009 and two supplies
   * - registers on ``clk`` (arrival sessions)
     - 13,173
     - 13,174
   * - mean ``clk`` arrival, ideal edge and with the port driver, slow (ps)
     - 269.48, 283.84
     - 269.58, 283.94
   * - mean ``clk`` arrival, ideal edge and with the port driver, fast (ps)
     - 181.55, 188.20
     - 181.61, 188.26
   * - ``clk`` clock tree path in the models, slow and fast (ps)
     - 248.9 to 307.0, 167.2 to 218.2
     - 248.9 to 307.8, 167.2 to 218.7
   * - port slacks through the model against the layout's
     - 1,958 a corner, within 0.99 ps
     - 1,958 a corner, within 0.98 ps
   * - arcs of each model
     - 422 setup, 419 hold, 1,120 clock to output, 2 clocks
     - the same

Report lines of V4, revision A::

   PASS  LEF: block napoli, 185.313 x 293.909 um, 1 ground pins, 1 power pins, 1009 signal pins
         signal pins by edge: west 777, north 130, south 102, east 0
   PASS  GDS: top cell napoli, 185.313 x 293.909 um as in the LEF, 291 cells, 43 layers, 1011 pin labels, 5 macros without layout
   PASS  Liberty napoli_slow: 1009 pins, 981 ports timed in the layout, each with its arcs
         arcs: 1120 Reg Clk to Q, 419 hold, 2 max clock tree path, 2 min clock tree path, 2 period, 422 setup, 2 width
         rst_n setup: 1039.1 ps through the model, 800.2 in the layout, which bounds it by set_max_delay
   PASS  model napoli_slow: 1958 port slacks within 3 ps of the layout's (worst setup +0.99 ps at lst_data[355], hold -0.85 ps at lst_data[220])
   PASS  model napoli_fast: 1958 port slacks within 3 ps of the layout's (worst setup -0.47 ps at lst_data[191], hold -0.44 ps at lst_data[448])
   PASS  pins: LEF, GDS labels and both models carry the 1009 ports of the netlist
   PASS  SDC napoli_func_slow.sdc: read against napoli.v (1009 ports) without a message
   FAIL  SDC missing_port.sdc: messages while reading it against napoli.v

and of revision B::

   PASS  abstract: revision B's LEF is revision A's
   PASS  GDS: top cell napoli, 185.313 x 293.909 um as in the LEF, 293 cells, 43 layers, 1011 pin labels, 5 macros without layout
   PASS  model napoli_eco_slow: 1958 port slacks within 3 ps of the layout's (worst setup +0.98 ps at lst_data[355], hold -0.85 ps at lst_data[220])
   PASS  model napoli_eco_fast: 1958 port slacks within 3 ps of the layout's (worst setup -0.46 ps at lst_data[191], hold -0.43 ps at lst_data[448])

The release run REL1 builds and checks the views again from a clean
checkout (``runs/release.rst``).

Earlier views on R3
-------------------

V1 and V2 are ``make views`` followed by ``make views-fails`` at 976f0eb.
V1 is revision A, built from the routed layout of R3 (4f987b1). V2 is
revision B, built from the ECO stage's routed layout as it stood in that
stage's own work at 355ecac, copied into the build folder. V2 was repeated at
f8d91cf on that stage's layout of 35eb5f3 with changes not yet committed, and
gave the same figures. It will be repeated once ``make views`` can build
revision B from a clean checkout. Both runs took two minutes in all on four
threads.

Results on R3
~~~~~~~~~~~~~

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
~~~~~

- The mean arrival is taken from the flow's own extraction. Sign-off F3
  extracts afresh and read 306.27 ps at SS and 203.58 ps at FF for the same
  layout.
- The 28 ports without arcs are the two clocks, ``scan_en`` (held by case
  analysis) and the 25 inputs that the design does not read.
- The model's arcs leave out path exceptions with ``-to`` or ``-through``.
  Only the reset ports are affected, and the check lists them apart.
- Not run: the views in a core's own layout and timing, the typical corner,
  and any check of the SPEF beyond the copy that the models were timed with.
