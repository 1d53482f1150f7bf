Margins from release 1.1 to release 1.2
=======================================

Between release 1.1 (5185a44, layout L2) and release 1.2 (0b8f4fb, layout
L3) three figures moved: sign-off's setup slack at SS, the own clock check's
skew and insertion, and sign-off's port-register figure in check group
``clocks``. This record traces each to its paths and to the branch of the
clock tree that took it.

We rebuilt L2 at 5185a44 as run L2R (``make layout`` and ``make
check-clock`` in a clean clone, placement and repair at 4 threads, routing
at 4) and ran sign-off's timing checks on it as run SL2R (``signoff run
signoff/napoli.toml --only slack,clocks``, 4 threads, 20 minutes, SIGNOFF
PARTIAL with both groups passed). L2R gives every figure of REL2 exactly
(setup +34.64 ps, port figure 11.78 ps, clock check 310.6 and 36.1 ps), and
its final DEF is equal byte for byte to an earlier build of release 1.1 kept
on the machine. REL2's own build folder was not kept, so the equality with
REL2 rests on those figures. L3 is REL3's layout and sign-off folder.

Each layout was then timed at func SS with sign-off's own inputs (the final
database, the SS extraction and the effective SDC of that session), which
gives sign-off's slacks to 0.1 ps, and every clk sink was measured as the own
clock check measures it (the flow's extraction, midway between early and
late), with the gate and leaf buffer above each sink. Port registers and
their arrivals are those of sign-off's own session files.

.. list-table::
   :header-rows: 1

   * - Figure
     - L2 (1.1)
     - L3 (1.2)
   * - sign-off setup slack, func SS (ps)
     - +34.6
     - +28.4
   * - own clock check, insertion (ps)
     - 310.6
     - 315.9
   * - own clock check, skew (ps)
     - 36.1
     - 47.8
   * - own clock check, sinks over 305 ps / under 275 ps
     - 3 / 3
     - 159 / 382
   * - sign-off port figure (ps), corner
     - 11.8, FF
     - 27.4, SS
   * - port registers on clk
     - 969
     - 966

Setup
-----

The worst path changed. In L2 it runs from
``u_warp_unit.u_solver.centred_yy[0]`` to ``determinant_product[23]``, in
L3 from ``u_warp_unit.u_solver.count[3]`` to ``gain_above_sum[21]``. In both
layouts both ends of both paths hang on leaves of the warp solver's geometry
gate (``u_geometry_gate``), a gate of release 1.1, and the 38 to 39 ps of
common path through the gate's root buffer are credited back. Clock credit
below is capture arrival plus that credit, less launch arrival.

.. list-table:: Worst paths at func SS (ps)
   :header-rows: 1

   * - Path, layout
     - Launch clock
     - Data
     - Capture clock + common path
     - Clock credit
     - Setup
     - Slack
   * - centred_yy to determinant_product, L2
     - 312.5
     - 1,077.0
     - 267.1 + 38.2
     - -7.2
     - 22.2
     - +34.6
   * - centred_yy to determinant_product, L3
     - 304.7
     - 915.7
     - 257.7 + 39.4
     - -7.6
     - 40.8
     - +176.9
   * - count to gain_above_sum, L2
     - 313.4
     - 1,032.1
     - 269.0 + 38.2
     - -6.2
     - 31.6
     - +71.2
   * - count to gain_above_sum, L3
     - 302.9
     - 1,078.0
     - 264.1 + 39.4
     - +0.6
     - 35.3
     - +28.4

The loss is data delay, not skew. On L3's worst path the clock got better by
6.8 ps while the data grew by 45.9 ps and the setup time by 3.7 ps: the cone
from the count register to the sum is 25 cells in L3 against 22, with a slew
buffer of fanout 35 right after ``count[3]``. No gate or leaf buffer of
release 1.2 lies on it. The synthesized netlist changed (1,135 fewer cells,
the warp solver's model fields on three new gates) and so did the draw of
global placement, and either can have lengthened this cone; the two were not
separated. Both layouts end in a wall of paths that repair stopped at: L3's
next four endpoints are at +33.5 to +37.2 ps and L2's at +37.3 to +39.8 ps,
so the 6.2 ps lie within the spread of that wall.

Clock check
-----------

.. list-table:: Earliest and latest sinks of the own clock check (ps, SS)
   :header-rows: 1

   * - Sink
     - Branch in L3
     - L2
     - L3
   * - ``u_warp_unit.u_above.g_bank[2]`` SRAM
     - own leaf buffer ``clkbuf_sram_16``
     - 298.1
     - 315.9 (latest)
   * - ``u_warp_unit.u_above.g_bank[0]`` SRAM
     - own leaf buffer ``clkbuf_sram_14``
     - 294.0
     - 315.3
   * - ``u_above_motion_buffer.g_bank[0]`` SRAM
     - own leaf buffer ``clkbuf_sram_0``
     - 310.6 (latest)
     - 311.6
   * - ``u_list_output.lst_data[409]``
     - gate ``g_data[3]``, leaf ``clkbuf_leaf_9__014938_``
     - (free clock)
     - 314.5
   * - ``u_warp_unit.u_solver.phase[2]``
     - free leaf ``clkbuf_leaf_37_clk``
     - 274.5 (earliest)
     - 271.0
   * - ``u_temporal_buffer.factor[6]``
     - gate ``u_stage3_gate``, root buffer ``clkbuf_0__015038_``
     - 284.4
     - 268.1 (earliest)

The latest sink is an SRAM leaf. Both warp above-bank SRAMs at the top hang
on leaf buffers of their own fed from the net of ``clkbuf_7_0__f_clk``, and
arrive 17.8 and 21.4 ps later than on the register leaves they used in L2.
The buffer's parent is chosen at placement by arrival plus 0.15 ps a micron
of wire, and after routing 14 of the 19 SRAMs stand later than in L2 (5.7 ps
on average). Next come the list output registers of quarter 3, behind one of
the new gates.

The earliest sinks are the 20 registers of the temporal buffer's stage-3
gate, a gate of release 1.1. In L3 the tree builder clocks them straight from
the gate's root buffer, eight stages from the port against ten in L2, where
they sat on a leaf at 284.4 ps. Of the 11.7 ps of added skew, the SRAM leaf
took 5.3 ps at the late end and the stage-3 subtree 6.4 ps at the early end.
The body of the tree widened as well, with 382 sinks under 275 ps, 145 of
them on free leaves 85 to 90, which carry mostly MV bank registers.

Port registers
--------------

Sign-off's figure is the largest distance from the mean clock arrival, over
every corner, of a register on a port path. In L2 it came from the free-clock
list output bits (``lst_data[325]`` on ``clkbuf_leaf_106_clk``, +11.8 ps at
FF, +9.3 ps at SS), and every port register lay within -9.5 to +10.1 ps at
SS. In L3 it comes from the list output register, which release 1.2 put
behind four quarter gates:

.. list-table:: Port registers at SS in L3, distance from the mean of 288.9 ps
   :header-rows: 1

   * - Registers
     - Count
     - Range (ps)
     - Mean (ps)
   * - ``lst_data`` quarter 3, gate ``g_data[3]``
     - 128
     - +11.8 to +27.4
     - +20.4
   * - ``lst_data`` quarter 2, gate ``g_data[2]``
     - 128
     - +15.4 to +18.9
     - +17.3
   * - ``lst_data`` quarter 1, gate ``g_data[1]``
     - 128
     - +6.7 to +20.1
     - +16.2
   * - ``lst_data`` quarter 0, gate ``g_data[0]``
     - 128
     - -7.7 to +12.2
     - +3.6
   * - header entries, gate ``u_head_gate``
     - 64
     - -13.8 to -7.8
     - -12.3
   * - answer register, free clock
     - 194
     - -16.8 to +16.6
     - -3.0

The furthest are ``lst_data[393]`` and ``[394]`` at +27.4 ps, on leaf
``clkbuf_leaf_10__014938_`` of the quarter-3 gate. That gate is fed from a
leaf-level buffer of the free tree and adds three levels of its own, the
middle one (``clkbuf_2_3__f__014938_``) taking 56.5 ps on a long net. Its 128
registers are spread over x 2 to 140 um and y 19 to 151 um although their
ports are on the west edge, and the latest sit 106 to 140 um east of it. In
L2 the list output bits lay within x 3 to 92 um. The new outline did not move
them: the die shrank by 0.46 x 0.74 um and the ports moved by under 0.5 um. The
registers are no SRAM leaf's. The figure stays inside its 58.8 ps bound.

Report lines
------------

::

    L2R  PASS  clk: insertion 310.6 ps (limit 350), skew 36.1 ps (limit 80), 13192 sinks with 19 SRAMs,
         earliest u_warp_unit.u_solver.phase[2]$_DFF_P_/CLK, latest u_above_motion_buffer.g_bank[0].u_sram.u_macro/clk
    L3   PASS  clk: insertion 315.9 ps (limit 350), skew 47.8 ps (limit 80), 13192 sinks with 19 SRAMs,
         earliest u_temporal_buffer.factor[6]$_DFF_P_/CLK, latest u_warp_unit.u_above.g_bank[2].u_macro.u_macro/clk
    SL2R pass  port_skew/func/FF/clk: 0.011779 ns (at most 0.0588), u_list_output.lst_data[325]$_DFFE_PP_/CLK at 0.2052,
         mean 0.1934; 0 of 969 port registers over
    REL3 pass  port_skew/func/SS/clk: 0.027426 ns (at most 0.0588), u_list_output.lst_data[393]$_DFF_P_/CLK at 0.3163,
         mean 0.2889; 0 of 966 port registers over

    L3, capture clock of lst_data[393] at SS (early):
       0.0197    1.3314 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_SL)
       0.0269    1.3583 ^ u_list_output.g_data[3].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
       0.0187    1.3769 ^ clkbuf_0__014938_/Y (BUFx12f_ASAP7_75t_SL)
       0.0565    1.4334 ^ clkbuf_2_3__f__014938_/Y (BUFx8_ASAP7_75t_SL)
       0.0343    1.4677 ^ clkbuf_leaf_10__014938_/Y (BUFx4f_ASAP7_75t_SL)

Not checked
-----------

- Which of resynthesis and the new draw of placement lengthened the count
  to gain_above_sum cone. A build of L2's netlist on seed 3, or of L3's on
  seed 2, would tell, and neither was run.
- Whether the list output registers would sit nearer their ports, and the
  port figure fall, with the gates placed first or with a placement region.
- Hold, the TT and FF corners and the shift mode were not traced, nor
  revision B (RB6), nor the trees at the tree stage.
- SL2R ran the slack and clocks groups only.
