Revision B bench
================

Revision B drops an answer's motion record whose vector key and type equal
those of the MV bank's write register while the register's valid flag is set.
The bench judges every list beat against the reference model, so the rule is
checked wherever it changes a list. The bank is seen only through the bank
fill of later lists, which skips keys already in the list, so a dropped
duplicate often changes nothing at the ports. We therefore made the eco run
show the bank directly, and made it prove that it did.

What the eco run drives
-----------------------

The run keeps its earlier parts (equal answers in a row, a row start and a
frame start after the motion inserted last, a clk reset before a zero motion
of type 0, and random frames with repeated answers). It adds frames one 8x8
block wide with temporal candidates off. There a block's only spatial sample
is the block above, and its list holds the eight newest records of its bank,
less duplicates. A superblock row is sixteen blocks. The scripted answers are:

- after a frame start, an older record, an equal pair and six more, so that
  the pair decides whether the older record is still in the window;
- after a row start, the record inserted last again, then a new one;
- an equal pair split by an intra block;
- two records with the same first vector and another second vector;
- after a row start, a key again as type 10, read by a block of type 10;
- reserved types 30 and 28 after the same key as type 0, read by a block of
  type 0 behind six more records;
- a frame start without row start, then the record inserted last again;
- a clk reset after a zero motion of type 0, then that motion again. The
  first block after the reset carries neither start flag, so only the reset
  clears the flag.

Variant models
--------------

The bench runs variant models beside the reference in the eco run. Each
differs from the reference in the MV bank insert alone and takes every
transfer. A list on which a variant differs from the reference is counted, and
the variant's bank is then set back to the reference's. The run fails when a
variant was never told apart. On revision A the only variant is the
revision B rule. The bench patch switches the model to revision B and adds
nine faults of the rule, each one a way the RTL could get it wrong.

.. list-table:: Lists apart in the eco run (seed 1)
   :header-rows: 1

   * - Variant
     - Revision A bench
     - Revision B bench
   * - the other revision
     - 17
     - 21
   * - flag kept at frame start
     -
     - 1
   * - flag kept at row start
     -
     - 2
   * - flag kept at clk reset
     -
     - 1
   * - a drop moves the pointer
     -
     - 51
   * - a drop moves the count
     -
     - 35
   * - a drop moves pointer and count
     -
     - 51
   * - type not compared
     -
     - 1
   * - second vector not compared
     -
     - 1
   * - an intra answer clears the flag
     -
     - 1

The revision B model dropped 90 equal motions in the eco run, and the
revision A model none. Each run has 280 lists. All twelve runs take 0.7 s
together after the bench is built, against the 40 s allowed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Result
   * - ``signoff run signoff/napoli.toml --only lock,design,bench --out
       build/signoff/benchA -j 4``
     - de8aebf
     - PASS lock, design, bench (16 of 16);
       bench_list_interval_cycles 16
   * - ``make test-eco``
     - de8aebf
     - PASS lock, design, bench (16 of 16), coverage (lines 893 of 893,
       branches 351 of 354), mutants (28 of 30, 2 proved equivalent;
       control 20 of 20); bench_list_interval_cycles 16 against at most 16
   * - ``make test-eco`` with ``ECO_CONFIG`` set to a copy of the revision B
       configuration of the ECO layout work (e3aa888)
     - 0a927a6
     - the same checks and figures, survivors 14 and 28 again
   * - ``make eco-bench-fails``
     - a6c027f
     - every case fails the bench, as it must (below)

``make test-eco`` runs ``signoff run CONFIG --only
lock,design,bench,mutants,coverage --out build/signoff/eco-test -j 4`` after
``make eco-sources``. The revision B sign-off configuration is not on this
branch yet, so CONFIG is written from revision A's into the build folder with
the name ``napoli_eco``, the locked ``signoff/napoli_eco.limits.toml`` and
``build/eco/design.json``. Once ``signoff/napoli_eco.toml`` exists, the
target takes it. The RTL patch here is a copy of the one written for the ECO
layout (355ecac), committed so that the bench can be run.

Failing cases
-------------

``make eco-bench-fails`` runs the bench check on each case and needs both a
failed bench and a mismatch in the eco run. The six faults are patches in
``tests/cases`` on top of the revision B RTL. They run the eco run alone.

.. list-table::
   :header-rows: 1

   * - Case
     - Runs failed
     - First mismatch in the eco run
   * - revision A bench on revision B RTL
     - 12 of 12
     - block 27, ``mv_key[5]`` expected 0, seen 0x86f99a6
   * - revision B bench on revision A RTL
     - 12 of 12
     - block 27, ``mv_key[5]`` expected 0x86f99a6, seen 0
   * - ``eco_drop_moves_pointer``
     - 1 of 1
     - block 5, ``mv_count`` expected 2, seen 3
   * - ``eco_flag_kept_at_clear``
     - 1 of 1
     - block 187 (row start), ``mv_key[1]`` missing
   * - ``eco_flag_kept_at_reset``
     - 1 of 1
     - block 250 (after the reset), ``mv_count`` expected 1, seen 0
   * - ``eco_intra_clears_flag``
     - 1 of 1
     - block 195, ``mv_key[7]`` missing
   * - ``eco_second_vector_not_compared``
     - 1 of 1
     - block 199, ``mv_key[1]`` holds another key
   * - ``eco_type_not_compared``
     - 1 of 1
     - block 204 (type 10), ``mv_key[0]`` missing

Every run of the bench tells the revisions apart, because random answers
often repeat a key of their own list.

Mutants
-------

The sign-off's own draw left two survivors, both in the warp bank and
outside the changed logic:

::

   survivor 14 (all): warp_bank.sv:64: u_warp_unit.u_bank.read_newest inverted as the condition of 'stored <= ...'
   survivor 28 (all): sram_64x256.sv:11: u_warp_unit.u_bank.u_macro.address[2] stuck at 0 at pin addr_in

That draw put no mutant into the changed lines of the MV bank, so we ran
three review draws with ``--only mutants`` (``--seed 2``, ``3`` and ``4``).
Seed 4 inverted the new compare, and the workload run caught it. No draw left
a survivor in the MV bank. The six faults above stand for the changed logic
where no draw reached it.

Open
----

- Review draw seed 2 fails the bar of all modules, 25 of 30 with 3 set aside.
  Its survivors lie in the candidate stack and rank, a warp lane, the above
  warp buffer and the configuration crossing, none in the ECO. They are
  left to the bench work of revision A.
- Gate simulation of revision B was not run here.
