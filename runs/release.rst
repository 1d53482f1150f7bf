Release 1.0
===========

Release 1.0 is commit 32e21ac (tag ``v1.0``). Later commits add these
records, the DRC draw targets (``make drc-draws``, ``drc-windows``) and
documents, and change no design, flow, constraint or sign-off file. Both
revisions ship: revision A, the design as
frozen (layout R7), and revision B, the MV bank rule added by the functional
ECO on revision A's routed database (layout RB4).

Release run REL1
----------------

REL1 is ``make signoff`` from a clean clone of 32e21ac, with the build folder
empty, started at 02:22 and ended at 03:23 (61 minutes; sign-off at 12
threads, layout at the flow's pinned 4 and 8). In that one command:

- revision A: synthesis, layout to GDS (R7 again: the final DEF equal byte for
  byte to the R7 of F7, the GDS equal shape for shape by KLayout's layout
  compare), ``signoff run signoff/napoli.toml --release -j 12``: **SIGNOFF
  PASS**, 29 passed, none open
- revision A's own checks: final netlist equivalent to the RTL, floorplan
  check, clock check (314.5 ps insertion and 45.1 ps skew at SS), reset, scan
  shift on 8 chains, SLVT share, utilisation, and each ``-fails`` target
  failing on its bad input
- revision B: patched sources, synthesis of the patched RTL, the ECO (129
  cells, the final DEF and the carried-back netlist equal byte for byte to
  those of FB4, the GDS equal shape for shape), ``signoff run
  signoff/napoli_eco.toml --release -j 12``: **SIGNOFF PASS**, 30 passed
  (the record compared with FB4's row), none open
- revision B's own checks: the final netlist and the carried-back netlist
  equivalent to the patched RTL, the bad copy ``NOT-EQUIVALENT (exit 1)``,
  the new flop on a leaf and chain of revision A, scan shift on 8 chains,
  clock check (315.3 ps and 45.7 ps), and the ``-fails`` targets
- ``make views views-fails``: every view of both revisions read and checked,
  with the figures of V4 (``views.rst``)
- ``make check-powerup``: 30 of 30 power-up starts pass

Excerpts: `signoff/REL1_napoli.txt` and `signoff/REL1_napoli_eco.txt`. The
figures of both sign-offs equal those of F7 and FB4: setup +35.7 ps at SS,
hold +10.1 ps (revision B +10.0 ps) at FF, skew 41.1 ps, IR drop 2.49%,
power 73.5 mW, list interval 16, mutants 93.3% and 100% in control logic,
instances 94,907 and 95,036.

The release bars (``--release``) apply to both sign-offs in ``make
signoff``, so REL1 is both the sign-off of each revision and its release
run. ``signoff/pending`` is empty.

DRC draws
---------

Each whole sign-off runs the deck on 114 of the die's 570 windows (19 by 30
tiles of 9.75 x 9.80 um), drawn by seed 1. Seeds 2 and 3 were drawn on each
revision's final GDS with ``signoff run signoff/CONFIG.toml --only drc
--seed N -j 3`` at dd72c99 on the layouts R7 and RB4 of a work tree, which
the release run rebuilt equal (above); ``make drc-draws`` runs the same. Each took about 22 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision, seed
     - Result
     - Windows
   * - REL1
     - A, 1
     - 0 markers (67,963 stock markers, in the 14 rules that stock blocks
       break too, not judged)
     - `drc/REL1_napoli.txt`
   * - DA2
     - A, 2
     - 0 markers (64,756 stock)
     - `drc/DA2.txt`
   * - DA3
     - A, 3
     - 0 markers (67,401 stock)
     - `drc/DA3.txt`
   * - REL1
     - B, 1
     - 0 markers (68,483 stock)
     - `drc/REL1_napoli_eco.txt`
   * - DB2
     - B, 2
     - 0 markers (64,871 stock)
     - `drc/DB2.txt`
   * - DB3
     - B, 3
     - 0 markers (67,912 stock)
     - `drc/DB3.txt`

The three draws of each revision cover 233 distinct tiles of 570 (41%);
the rest of the die was not checked. The window lists are written by
``scripts/drc_windows.py`` (``make drc-windows``) from each run's window
files.
