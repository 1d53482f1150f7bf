Closure of revision A
=====================

These runs close revision A at the locked outline: a die of at most
54,466 um2, which the floorplan of R3 already met (185.313 x 293.909 um,
54,465 um2). Nothing in the RTL changed. The flow lost the trunk and H-tree
trial scripts (7a84483), the bench gained stimulus for surviving mutants
(e6a3151) and the revision B work's eco run with its variant models
(29bf6fe), and the plan gained the size, the clock structure as built and
the review CR-1 to CR-8.

R4, the layout rebuilt
----------------------

``make layout`` at f50888c rebuilt every stage from synthesis, because the
new checkout gave every file a new date and the tree stage's hooks had
changed. The final DEF and the final netlist are equal byte for byte to
R3's, so the dead branch left the flow without changing the layout, and the
flow repeats exactly at four placement threads and eight routing threads.

W4, a rehearsal
---------------

A whole run on R4 with the bench of f50888c was stopped after 29 minutes,
when the bench changes landed, so that the recorded run would judge them.
All 23 checks that had ended by then passed.

F4, the whole sign-off
----------------------

``signoff run signoff/napoli.toml -j 4 --record`` at 1a43821 on R4, in 41
minutes::

   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS napoli: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - F3
     - F4
   * - die area (um2), goal at most 54,466
     - 54,465 (not judged)
     - 54,465
   * - setup slack, func SS (ps)
     - +35.0
     - +35.0
   * - hold slack, FF (ps)
     - +9.7
     - +9.7
   * - clock skew, slew (ps)
     - 42, 44.0
     - 42, 44.0
   * - port registers from the mean arrival (ps)
     - 28
     - 28
   * - power (mW)
     - 73.53
     - 73.52
   * - IR drop
     - 2.49%
     - 2.49%
   * - mutants, default draw
     - 93.3%, control 100%
     - 93.3%, control 100%
   * - coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1%
   * - gate simulation
     - 24 of 24
     - 24 of 24

Only power moved, because the workload's bench changed. ``runs/signoff.csv``
now holds F4's figures. The excerpt is `signoff/F4.txt` and the worst setup
and hold paths are in `signoff/F4_worst_paths.txt`; they are the paths of F3.

O4, the own checks
------------------

The own part of ``make signoff`` ran on the DEF and netlist of R4 (the same
files that F4 judged), with the ``-fails`` targets:

- equivalence of the final netlist with the RTL: equivalent
- floorplan check: PASS on every item, scan chains 1,882 x 4, 1,881 x 3 and
  157 on ``pclk``
- clock check on the routed layout: 333.7 ps insertion and 44.6 ps skew,
  PASS; at 300 and 20 ps it fails as it should
- reset check: PASS on the RTL and on the final netlist
- scan shift: PASS on all 8 chains
- SLVT 6.9% of 94,076 instances, utilisation 54.9%
- every ``-fails`` target failed as it should

The equivalence checker's reading of the RTL warned that two reads in
rtl/warp_bank.sv (``count`` at line 42 and ``pointer`` at line 70) can pass
the end of their seven-entry arrays when the reference index is 7, where the
simulator gives x and the netlist any value. Whether legal inputs bring an
index of 7 to these reads was not traced; the bench, the gate simulations and
the proof of the netlist against the RTL pass. The RTL stays frozen, and the
README lists this as a weakness.

M4, the mutant draws again
--------------------------

See `mutants.rst`: the four draws pass with the survivors of M3, each with a
written argument.

Found after F4
--------------

Revision B's whole sign-off FB1 then failed gate simulation of its
resynthesised netlist from one random start, and the cause lies in the RTL
that both revisions share: a configuration request that powers up as 1 is
copied when the ``clk`` side leaves reset before the ``pclk`` side has
cleared it (DR-24, `eco.rst`). ``make check-powerup`` shows it on the RTL
from 1 of 30 random power-up starts. F4 did not see it, because its gate
simulation starts happened to power the request up as 0. Revision A's
closure therefore stands on F4 for the checks it ran, with this fault open.

The DR-24 change: R5 to R7 and F7
---------------------------------

2642de1 changed the RTL after the freeze, for DR-24: the ``clk`` side takes a
configuration request only while ``presetn``, through a two-flop synchronizer
of its own, is high. ``make check-powerup`` then passed all 30 starts, the
bench 12 of 12 and the reset check on the RTL. Two more flops made the
netlist sized from it slightly larger, so 1b23e4a sets the frozen outline
directly (``DIE_AREA``, ``CORE_AREA``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - R5
     - 1b23e4a
     - layout, flow setup +32.3 ps, hold +9.5 ps at FF
   * - F5
     - 1b23e4a
     - stopped after 15 minutes: electrical failed, ``port_buffers: 1 ports
       meet logic with no buffer or pad between: presetn``. Port buffering
       in global placement left ``presetn`` bare once it fed two
       synchronizers.
   * - R6
     - 91027b2
     - a hook puts a buffer on a reset port left bare (flow setup +38.2 ps,
       hold +10.0 ps)
   * - F6
     - 91027b2
     - stopped after 14 minutes: the same item failed, because repair had
       removed that buffer again
   * - R7
     - f300217
     - the buffer is kept from removal (``set_dont_touch``) and reaches the
       final netlist (flow setup +24.1 ps, hold +10.6 ps at FF)
   * - F7
     - f300217
     - whole sign-off, recorded: SIGNOFF PASS napoli: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - O7
     - f300217
     - own checks PASS: equivalent to the RTL; clock 314.5 ps and 45.1 ps;
       reset check on RTL and netlist; scan shift on 8 chains (1,881 to
       1,882 and 157); SLVT 6.3% of 94,907; utilisation 55.0%; power-up 30
       of 30; every ``-fails`` target failed as it should

R7 and F7 were run in a second checkout at f300217 with a build folder of
its own, since the main build held R6. F7's figures: setup +35.7 ps,
hold +10.1 ps at FF, skew 41 ps, clock slew 44.6 ps, port
registers within 28 ps of the mean arrival (286 ps), IR drop
2.49%, power 73.5 mW (67.0 mW macros, an estimate),
mutants 93.3% and 100% in control logic, coverage 100% and
99.1%, 94,907 placed instances, die 54,465 um2.
``runs/signoff.csv`` holds F7's figures. Excerpt: `signoff/F7.txt`; worst
paths: `signoff/F7_worst_paths.txt`.

