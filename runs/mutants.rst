Mutants
=======

The sign-off's mutant check draws 30 mutants over the whole RTL and 20 more
in control logic. A draw passes when the bench catches 26 of the first 30 and
14 of the other 20. We answer four draws: the default one (no ``--seed``) and
``--seed 1``, ``2`` and ``3``. The default draw is not the draw of
``--seed 1``. The warp bank survivors 14 and 28 that M2 listed under seed 1
belong to the default draw.

Every run below was made at 60e1d8a (before) and at e6a3151 (after, the
bench change below) with::

   signoff run signoff/napoli.toml --only mutants [--seed N] --out build/signoff/mutants-sN -j 6

The default draw went to ``mutants-noseed`` before and ``mutants-default`` after.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, all
     - Before, control
     - After, all
     - After, control
   * - default
     - 28 of 30, 2 proved equivalent
     - 20 of 20
     - 28 of 30, 2 proved equivalent
     - 20 of 20
   * - ``--seed 1``
     - 26 of 30, 1 set aside
     - 19 of 20
     - 27 of 30, 1 set aside
     - 20 of 20
   * - ``--seed 2``
     - 25 of 30 (FAIL), 3 set aside
     - 18 of 20, 1 proved equivalent, 1 set aside
     - 27 of 30, 3 set aside
     - 18 of 20, 1 proved equivalent, 1 set aside
   * - ``--seed 3``
     - 28 of 30, 2 set aside
     - 20 of 20
     - 28 of 30, 2 set aside
     - 20 of 20

Each after-run took 194 to 245 s. Before the change the ``--seed 2`` draw
failed its bar (83.3% against 85%).

Bench change
------------

The survivors that can be seen at the ports needed situations that the random
frames almost never made. We added them inside existing runs, which stay at
twelve:

- ``gaps``: a frame of 64 by 64 units without temporal candidates in which
  every header follows the answer before it by zero or one cycle. A block is
  then ready to start while the above row of a wide block is still being
  written, which is when the sequencer has to hold it back.
- ``zorder``: a frame whose fields hold the same entry in every cell, at
  distance 1 with every reference distance set to 1, so the temporal key is
  the entry's motion. Half of the answers repeat that motion under the block's
  own type, and the types vary, so later blocks meet the temporal key in
  samples that are not candidates.
- ``large``: two frames of 256 by 192 units that alternate whole 32x32
  superblocks with superblocks split into 8x8 blocks towards their
  bottom-right corner, half of whose answers name another type. The fits of
  the 32x32 blocks then mix above and left samples and use the last sample of
  a row or a column (position 32).

All twelve runs pass at ``+seed=1`` (run ``bench`` of
``--only lock,design,bench,coverage``, SIGNOFF PARTIAL with all four checks
passed) and at ``+seed=2`` to ``5`` run by hand. Together they take 0.71 s of
simulation against 0.58 s before, timed by running the sign-off's bench
binary by hand. Coverage stays at 100% of lines and 99.1% of branches
(348 of 351).

Default draw
------------

.. list-table::
   :header-rows: 1

   * - Number
     - Place and change
     - Verdict
   * - 14
     - ``warp_bank.sv:64``, ``read_newest`` inverted as the condition of the
       ``stored`` load
     - unobservable, argument W2
   * - 28
     - ``sram_64x256.sv:11``, address bit 2 of the warp bank macro stuck at 0
     - unobservable, argument W1

Draw of ``--seed 1``
--------------------

.. list-table::
   :header-rows: 1

   * - Number
     - Place and change
     - Verdict
   * - 0
     - ``candidate_rank.sv:132``, bank key equal to slot key stuck at 1 for
       slot 7
     - unobservable, argument R
   * - 9
     - ``candidate_stack.sv:122``, temporal weight added to entry 13 stuck
       at 0
     - unobservable, argument P
   * - 10
     - ``above_warp_buffer.sv:39``, ``write_active`` stuck at 1
     - unobservable, argument A
   * - 30
     - ``warp_unit.sv:291``, bit 5 of ``u`` of sample 15 stuck at 0
     - killed by ``large`` after e6a3151 (32x32 blocks beside 8x8 blocks)
   * - 91
     - ``block_sequencer.sv:77``, ``~above_write_busy`` stuck at 1
     - killed by ``gaps`` after e6a3151 (headers one cycle behind the answer)

Draw of ``--seed 2``
--------------------

.. list-table::
   :header-rows: 1

   * - Number
     - Place and change
     - Verdict
   * - 0
     - ``candidate_stack.sv:61``, ``same`` of samples 15 and 11 inverted
     - unobservable, argument P
   * - 6
     - ``warp_lane.sv:47``, bit 5 of the position in lane 1 stuck at 0
     - killed by ``large`` after e6a3151
   * - 7
     - ``warp_rank.sv:38``, one bit of a rank slot stuck at 1
     - set aside by the sign-off's rule before and after e6a3151, so not
       simulated
   * - 23
     - ``above_warp_buffer.sv:28``, ``write_end - 1`` becomes ``write_end``
     - unobservable, argument A
   * - 30
     - ``candidate_stack.sv:117``, the candidate and zero-``mv1`` terms of
       ``temporal_same`` of sample 4 stuck at 1
     - killed by ``zorder`` after e6a3151 (uniform field echoed by answers)
   * - 32
     - ``candidate_rank.sv:71``, ``heavier`` of entries 1 and 0 stuck at 1
     - unobservable, argument P
   * - 94
     - ``above_warp_buffer.sv:41``, ``write_active`` set instead of cleared
       by reset
     - unobservable, argument A
   * - 101
     - ``config_sync.sv:75``, ``~acknowledge`` inverted in ``copy``
     - unobservable at the specification's clocks, argument C

Draw of ``--seed 3``
--------------------

.. list-table::
   :header-rows: 1

   * - Number
     - Place and change
     - Verdict
   * - 25
     - ``sram_256x34.sv:11``, write enable of field buffer 0 stuck at 1
     - unobservable, argument T
   * - 31
     - ``candidate_rank.sv:110``, bit 51 inverted where entry 3 fills slot 5
     - unobservable, argument P
   * - 94, 98, 103
     - ``mv_bank.sv`` pointer bits and ``block_sequencer.sv`` frame start
       (open in M2's list)
     - caught by ``bank`` and ``workload`` at 60e1d8a and at e6a3151

Written arguments
-----------------

These are written arguments, not proofs by a tool. Each names the invariant
that hides the mutant under the inputs that the interface specification
allows. The equivalence checker was not run on any of them. Every mutant
below also passed all twelve runs at ``+seed=1`` to ``5`` with the new bench.

**P, paired samples.** A record in the left context and the above row is
always written for a whole pair of rows or columns: blocks start on even rows
and columns and are at least two units tall and wide, the left context's row
mask never clears bit 0, the above-row write masks cover two, four or eight
columns from an aligned start, and the forwarded update covers the block's
columns. The sample slots read pairs: slots 0 and 1, 2 and 3, 4 and 5, 6 and
7 read two columns ``2m`` and ``2m+1``, and slots 8 and 9 up to 14 and 15
read two rows likewise. Whether a slot is taken depends on its index being
below the sample count and its row or column being inside the frame, so an
odd slot is taken only if its even partner is. A taken slot is read only
while the frame is open, and a frame starts at superblock (0, 0) and covers
its blocks in partition order, so the block above or to the left has written
the pair in this frame. Uninitialised or stale contents are never taken.

So an odd slot is a candidate only together with its even partner and with
the same key, and it is never the first occurrence of its key. Its weight,
its rank and the slot select of its entry are read only for first
occurrences. This hides ``--seed 2`` numbers 0 (``same`` of 15 and 11 feeds
only the first flag of 15 and the weight of 11), 32 (``heavier`` of 1 and 0
counts only where entry 1 is first) and ``--seed 3`` number 31 (the slot
select of entry 3), and ``--seed 1`` number 9 (the temporal weight added to
entry 13).

**R, bank fill at slot 7.** ``--seed 1`` number 0 makes every bank entry a
duplicate while ``kept`` is above 7. ``kept`` is at most 8, and with 8 kept
entries the fill position starts at 8, so no bank entry is selected for any
slot and ``mv_count`` is 8 either way. ``append`` is read only by that fill,
in C11 of the same block, and no block loads ``kept`` between its C9 and C11.

**A, above warp write sequence.** The sequence writes a model only into
columns from ``write_first`` up to but not including ``write_end``, and
nothing else reads ``write_active``. With ``--seed 2`` number 23 the
sequence takes one more step when ``write_end`` is a multiple of four, at
an address whose columns all lie at or beyond ``write_end``. A legal update
spans at most 16 columns, so the step cannot wrap into the range either.
With ``--seed 1`` number 10 and ``--seed 2`` number 94 the sequence keeps
stepping, or restarts after a reset, and writes the last update's model into
the last update's columns. The model, the range and the start address change
together at the next update, so each column still ends with the model of the
latest update that covered it. After a reset the range belongs to the frame
before it. The first answer after the reset restarts the sequence, and every
above model that a later block reads was written by the block above it in
the new frame, after that answer. Reads take the macros first in both
designs.

**T, temporal field buffer 0.** With ``--seed 3`` number 25 every read of
buffer 0 also writes the entry that the intake holds into the cell being
read. The read still returns the stored entry, so only a second read of the
same cell in the same field could see the change. A field is read only by the
blocks of its own superblock, because a superblock start makes the next
complete field current, and the next field writes all 256 cells before it is
used. Each block reads the cell of its centre, which lies inside the block
because blocks are aligned to their size inside one superblock, and blocks
of a frame do not overlap. An early frame start begins at (0, 0), which
switches fields, and a ``clk`` reset empties both buffers. So no cell is read
twice during its field's life. Buffer 0 is never read while it takes a new
field, since reads go to the current buffer and writes to the other.

**C, configuration copy.** ``--seed 2`` number 101 copies the staging set one
cycle later and again in every cycle while ``request_seen`` and
``acknowledge`` are both high. The staging set is held while the request is
open, so the pending set is the same. The only difference is that a frame
start taken in those cycles would leave the waiting mark set. The window ends
two ``clk`` edges after the request falls, and the request falls at the
``pclk`` edge after the acknowledge is seen. ``STATUS[2]`` rises at the same
``pclk`` edge as that acknowledge, or one later, and the read data is
registered at the edge that ends the setup phase. So the request has fallen
by that edge, and software sees the waiting set one ``pclk`` cycle later,
about six ``clk`` cycles after the window has closed. The specification lets
the frame start follow only that read. This holds for the
specified clocks of 850 and 100 MHz and would not hold for an APB clock close
to ``clk``.

**W1, warp bank address bit 2.** With the default draw's number 28, pointer
values ``p`` and ``p+4`` of one reference share a word, while the reference
bits keep references apart. A block reads the models at ``pointer-1`` and
``pointer-2`` and uses them only while the count is at least 1 and 2. A clear
or a reset sets pointer and count to 0, so a used model was inserted after
the last clear, and the only insert after the one at ``pointer-2`` went to
``pointer-1``, a different word. The insert writes in the cycle after the
update, before the next block reads. Uninitialised words and words from
before a clear are gated by the count. Bits 255:128 of the word are written
as zero and never read, so a change confined to them is hidden as well.

**W2, warp bank ``stored``.** With the default draw's number 14, ``stored``
follows the count of the block's reference in every cycle but C3 instead of
being loaded in C3. It is used only when the warp result is captured, after
C3. From the cycle after the launch until that capture neither the count nor
the reference can change: the reference loads at the launch, a clear comes in
the launch cycle, the previous answer's insert comes at or before it, and the
next insert needs the answer of this block, which needs beat 1 and so the
result. A reset drops the block.

Not run
-------

- Gate simulation of the new stimulus on the synthesized and final netlists
  (the frames are legal traffic, but the gatesim check was not run).
- The equivalence checker on the unobservable mutants.

Run again after the merges
--------------------------

M4 ran the four draws once more at 1a43821, where the bench also holds the
revision B work's eco run (variant models of the MV bank insert): the
default draw inside the whole sign-off F4, and ``--seed 1``, ``2`` and ``3``
with ``--only mutants --seed N --out build/signoff/m4-sN -j 3``. Every draw
passed with the counts of the after-run above (28, 27, 27 and 28 of 30; 20,
20, 18 and 20 of 20), and the survivors are the same twelve and the two of
the default draw, each with its argument above. No equivalence checker run
was made on them.

