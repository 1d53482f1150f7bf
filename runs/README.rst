Runs
====

Each row is one run. Figures at SS are with scan flops, clock gates, 5%
derates and 35 ps of setup uncertainty. Cell area excludes taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - T1
     - before 37e9481
     - synthesis, lanes 2 and 3
     - 7 (estimate)
     -
     -
     -
     -
     - 10,760 (lanes 2)
     - `trial_synthesis.rst`
   * - P0
     - before 37e9481
     - detailed placement
     - -58.8
     - -1,552.7
     - not run
     - 1% of gcells over 100%
     -
     - 14,285
     - `first_placement.rst`
   * - P1
     - fbf34a4
     - detailed placement
     - -9.1
     - -10.6
     - not run
     - 1% of gcells over 100%
     -
     - 13,124
     - `first_placement.rst`

   * - R1
     - 780538c
     - routed, filled, GDS, one ECO round
     - 34.2
     - 0
     - 9.9 (FF)
     - none left
     - 13 M4 markers between abutting macro obstructions
     - 13,684
     - `first_routing.rst`
   * - L1
     - 780538c
     - sign-off subset on the routed layout before the ECO round
     - 44.6
     - 0
     - 9.4 (FF)
     -
     - routing check pass
     - 13,684
     - `first_routing.rst`
   * - F1
     - 91fda0d
     - whole sign-off on the layout of R1
     - 44.6
     - 0
     - 9.4 (FF)
     -
     - 3,098 V6 and 11 M7 markers in the power grid
     - 13,695
     - `first_signoff.rst`
   * - R2
     - 30de9c0
     - as R1, with M7 straps joining M6 to M8
     - 18.3 (flow)
     - 0
     - 9.7 (FF, flow)
     - 12 gcell edges after global routing, none after detailed routing
     - 13 M4 markers between abutting macro obstructions
     - 13,605
     - `first_signoff.rst`
   * - F2
     - 30de9c0, bench of 3be4768
     - whole sign-off on the layout of R2: SIGNOFF PASS
     - 24.7
     - 0
     - 9.2 (FF)
     -
     - 0 markers (deck on 114 of 570 windows)
     - 13,605
     - `first_signoff.rst`
   * - R3
     - 4f987b1
     - as R2, with the tree builder's leaf clusters bounded
     - 32.2 (flow)
     - 0
     - 10.6 (FF, flow)
     - 16 gcell edges after global routing, none after detailed routing
     - 13 M4 markers between abutting macro obstructions
     - 13,585
     - `first_signoff.rst`
   * - F3
     - 4f987b1, bench of 3be4768
     - whole sign-off on the layout of R3: SIGNOFF PASS
     - 35.0
     - 0
     - 9.7 (FF)
     -
     - 0 markers (deck on 114 of 570 windows)
     - 13,585
     - `first_signoff.rst`

   * - RB1
     - 35eb5f3
     - revision B as an ECO on R3, routed, filled, GDS
     - 32.0 (flow)
     - 0
     - 10.6 (FF, flow)
     -
     - 13 M4 markers between abutting macro obstructions
     -
     - `eco.rst`
   * - E1, E2
     - 35eb5f3
     - sign-off subsets on RB1
     -
     -
     -
     -
     - E1 stopped in netlist reading, E2 failed frozen and electrical
     -
     - `eco.rst`
   * - RB2
     - e3aa888, 343b97a
     - as RB1, with revision A's cells put back after repair and slew repair after the last new cell
     - 12.0 (flow)
     - 0
     - 10.6 (FF, flow)
     -
     - 13 M4 markers between abutting macro obstructions
     - 13,603
     - `eco.rst`
   * - E3
     - e3aa888
     - ``--only layout,timing,frozen,goals`` on RB2: all run checks pass but the bench's goal, which needs the bench
     - 33.4
     - 0
     - 9.7 (FF)
     -
     - routing check pass
     - 13,603
     - `eco.rst`

   * - E4
     - e3aa888
     - ``--only size,structure,crossings,equiv,rtl`` on RB2: equiv leaves 91 warp solver registers undecided against the resynthesis
     -
     -
     -
     -
     -
     -
     - `eco.rst`

``signoff.csv`` holds the main figures of F3, written by the sign-off
command (``--record``); later whole runs are compared with it.

Clock tree trials
-----------------

C1 and C2 built the plan's trunk and H-tree on the placement of the current
netlist (``make cts CLOCK_TRUNK=1``) and missed the insertion budget:
546 and 569 ps against 350 at the tree stage. C2 was built from the
committed scripts; see `clock_trials.rst`.

Bench, mutants and coverage
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - B1
     - b8eefb6
     - ``signoff run signoff/napoli.toml --only lock,design,bench``
     - PASS, 11 runs, ``bench_list_interval_cycles`` 16
   * - M1
     - b8eefb6
     - ``signoff run signoff/napoli.toml --only mutants,coverage``
     - PASS; 2 survivors in the warp bank
   * - S1
     - 64f2756
     - ``--only size,structure,crossings`` on the placed DEF of P1
     - PASS
   * - S2
     - 64f2756
     - ``--only equiv,rtl,gatesim`` on the placed DEF of P1
     - equiv and rtl PASS; gatesim FAIL, the bench judged list outputs before the first reset had acted
   * - B2, M2
     - 32805a8 (bench)
     - ``--only lock,design,bench,mutants,coverage`` with seeds 1, 2, 3
     - PASS; seed 1 survivors 14 and 28 in the warp bank shown unobservable at the ports

Survivors still open after M2: seed 2 numbers 0 (the weight of one pair of
left samples, seen only where it breaks a tie), 6 (lane 1 position bit 5,
which needs 32-unit blocks with a valid fit), 7 (one bit of one rank slot),
23, 94 and 101 (thought unobservable under legal traffic, not proved); seed 3
numbers 25 (thought unobservable), 31 (one rank slot bit), and 94, 98 and 103,
for which the bench of 32805a8 adds stimulus that was not re-run under the
sign-off's mutants.
