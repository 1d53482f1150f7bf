Interface of napoli
===================

napoli takes block headers from the entropy parser, builds a motion vector
list and a warp model list for each block, sends both lists to the parser and
to inter prediction, and takes the parser's chosen motion and warp model back.
This note gives everything that is seen at the ports and in the registers, so
that a testbench can be written from it alone. Numbers are two's complement
where they are signed, and bit 0 is the least significant bit.

Ports
-----

Every transfer on a valid/ready port happens in a cycle of ``clk`` in which
both valid and ready are high. A valid, once raised, stays high with its data
unchanged until the transfer. Ready may rise and fall at any time.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - reset of the ``pclk`` domain, active low
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - block header
   * - ``sel_valid``, ``sel_ready``, ``sel_data``
     - in, out, in
     - 1, 1, 192
     - ``clk``
     - answer: chosen motion and warp model
   * - ``lst_data``, ``lst_last``
     - out
     - 512, 1
     - ``clk``
     - list beat, shared by both consumers; ``lst_last`` marks beat 1
   * - ``lst_parser_valid``, ``lst_parser_ready``
     - out, in
     - 1, 1
     - ``clk``
     - list handshake of the parser
   * - ``lst_inter_valid``, ``lst_inter_ready``
     - out, in
     - 1, 1
     - ``clk``
     - list handshake of inter prediction
   * - ``tmv_valid``, ``tmv_ready``, ``tmv_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - projected motion field
   * - ``apb_psel`` to ``apb_pslverr``
     - in/out
     - see APB
     - ``pclk``
     - register access, APB with ``apb_pready``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - ``clk``, ``pclk``
     - scan shift; ``scan_en`` is 0 in functional use

Units and formats
-----------------

Positions are in units of 4 pixels. A column ``c`` covers pixels ``4c`` to
``4c+3``. A superblock is 128 by 128 pixels (32 by 32 units). Motion vector
components are in 1/8 pel, signed, 14 bits.

Reference types 0 to 6 are the seven single references. Types 7 to 27 are the
compound pairs. Types 28 to 31 are reserved and are taken as type 0 wherever
a header or an answer carries them.

Block header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``col``
     - left column of the block
   * - 21:11
     - ``row``
     - top row of the block
   * - 24:22
     - ``wcode``
     - width is ``8 << wcode`` pixels; codes 5 to 7 are taken as 4
   * - 27:25
     - ``hcode``
     - height, coded as the width
   * - 32:28
     - ``ref``
     - reference type of the block
   * - 33
     - ``warp``
     - the block asks for warp candidates
   * - 34
     - ``frame_start``
     - first block of a frame
   * - 35
     - ``row_start``
     - first block of a superblock row
   * - 63:36
     - ``tag``
     - returned in beat 0

The block is ``w4 = 2 << wcode`` columns wide and ``h4 = 2 << hcode`` rows
tall. The parser sends the blocks of a frame in the order of its partition
tree (Z-order inside each superblock, superblocks in raster order), each block
aligned to its own size and inside one superblock, and the blocks cover the
frame and no block lies wholly outside it. A header with ``frame_start`` may follow any block, and the blocks of a
frame that ends this way need not cover it. Results
for headers that break these rules are not specified.

Motion record
~~~~~~~~~~~~~

The answer's motion, the above-row store, the left context and the MV bank all
hold 64-bit motion records.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``mv0_row``
     - vertical component of the first vector
   * - 27:14
     - ``mv0_col``
     - horizontal component of the first vector
   * - 41:28
     - ``mv1_row``
     - vertical component of the second vector (compound only)
   * - 55:42
     - ``mv1_col``
     - horizontal component of the second vector
   * - 60:56
     - ``ref``
     - reference type
   * - 61
     - ``inter``
     - the block is inter coded; a record with 0 here is never a candidate
   * - 62
     - ``warped``
     - the block used the warp model of its answer
   * - 63
     - reserved
     - stored as given

Bits 55:0 are the record's *vector key*. Two candidates are duplicates when
their vector keys are equal.

Warp model
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``a``
     - horizontal gain in x, Q13 signed (8192 is 1.0)
   * - 31:16
     - ``b``
     - horizontal gain in y, Q13
   * - 47:32
     - ``c``
     - vertical gain in x, Q13
   * - 63:48
     - ``d``
     - vertical gain in y, Q13 (8192 is 1.0)
   * - 79:64
     - ``tx``
     - horizontal motion at the anchor, 1/8 pel, signed
   * - 95:80
     - ``ty``
     - vertical motion at the anchor, 1/8 pel, signed
   * - 106:96
     - ``anchor_col``
     - column of the anchor
   * - 117:107
     - ``anchor_row``
     - row of the anchor
   * - 120:118
     - ``ref``
     - single reference, 0 to 6
   * - 121
     - ``valid``
     - the model may be used
   * - 127:122
     - reserved
     - stored as given, 0 in models that napoli makes

Bits 95:0 are the model's *parameter key*. Two warp candidates are duplicates
when their parameter keys are equal.

Answer
~~~~~~

``sel_data[63:0]`` is the chosen motion record of the block and
``sel_data[191:64]`` its warp model. The warp model is stored only if the
motion record has ``inter`` and ``warped`` set; otherwise 128 zero bits are
stored in its place.

Projected motion field
~~~~~~~~~~~~~~~~~~~~~~

A temporal entry is 34 bits: ``mv_row`` in 13:0, ``mv_col`` in 27:14, the
source distance ``dist`` in 32:28 (unsigned, 0 means unusable), and ``valid``
in 33. A field holds 256 entries, one for each 8 by 8 pixel cell of one
superblock, cell ``(y, x)`` at index ``16y + x``.

A ``tmv_`` beat carries three entries in bits 33:0, 67:34 and 101:68, for the
indices ``base``, ``base+1`` and ``base+2``, where ``base`` is in bits 109:102.
Entries whose index would pass 255 are dropped. Bit 110 (``last``) closes the
field. Bits 127:111 are ignored. A field must write all 256 entries by its
last beat, whose own entries are written like any other beat's; entries that
it leaves out read as unspecified values.

Fields are sent in order, one for each block that starts a superblock in a
frame whose active set enables temporal candidates. A field may arrive while
an earlier frame still runs. napoli holds the field of the current superblock
and takes the next one while it works. A waiting field becomes current when
the block that starts its superblock starts, before that block's beat 0
appears. ``tmv_ready`` is low
while the next field is complete and not yet in use, and for two of every
three cycles while a beat is written. Each transfer is followed by two cycles with
``tmv_ready`` low. Apart from these and a waiting complete field,
``tmv_ready`` is high once the ``clk`` reset has ended.

Candidate list
--------------

Each block gets a list of two beats.

Beat 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 56k+55 : 56k
     - vector key of MV candidate ``k`` (k = 0 to 7), zero past ``mv_count``
   * - 455:448
     - zero
   * - 459:456
     - ``mv_count``, 0 to 8
   * - 467:460
     - ``context``: 2:0 the number of above candidates, limited to 7; 5:3
       the number of left candidates, limited to 7; 6 the above-left sample
       was a candidate; 7 the block has a temporal candidate, whether or not
       it became an entry of its own
   * - 472:468
     - ``ref`` of the block, after the reserved codes are mapped
   * - 500:473
     - ``tag`` of the header
   * - 511:501
     - zero

Beat 1 carries warp candidate ``k`` in bits 128k+127 : 128k (k = 0 to 3).
Candidates are packed from ``k = 0``, and the slots past the last one are
zero, so the number of warp candidates is the number of slots whose ``valid``
bit is set. Beat 0 has no warp count, because the warp rank ends in the cycle
in which beat 0 leaves.

Handshake
~~~~~~~~~

Both beats are presented on ``lst_data`` with ``lst_last`` low for beat 0 and
high for beat 1. Each consumer has its own valid. A consumer's valid is high
while the beat on the bus is one that this consumer has not taken yet. The bus
moves to the next beat in the cycle after both consumers have taken the
current one, except that beat 1 may wait for the warp result. The warp result
is ready by the second cycle after beat 0 is first presented, so beat 1 is on
the bus by the third cycle after beat 0 appeared, or in the cycle after both
consumers took beat 0 if that is later. A consumer takes a beat exactly once.

Inter prediction must accept both beats of a list without waiting for
anything that the parser does for that block, its answer in particular. The
parser needs beat 1 before it can answer, and beat 1 follows beat 0 only once
both consumers have taken beat 0. An inter prediction unit that took beat 0
only after the answer would deadlock the pair.

Order of headers, lists and answers
-----------------------------------

napoli keeps one block open at a time. For block N:

#. header N is taken (``hdr_ready`` is a skid buffer of two headers besides
   the open block, so headers N+1 and N+2 can be taken while block N waits for
   its answer; ``hdr_ready`` is low exactly while two taken headers wait to
   start their blocks);
#. list N goes out, once the answer of block N-1 has been taken;
#. ``sel_ready`` rises once the parser has taken beat 1 of list N, and is
   low at all other times;
#. the answer of block N is taken, and its updates are applied before the
   list of block N+1 is built.

A parser that answers in the cycle after it takes beat 1, and offers header
N+1 in the same cycle as answer N, sees one list every 16 cycles for 8 by 8
blocks with warp candidates. That interval is the design's throughput target.

Candidate rules
---------------

This section defines the lists exactly. It is written as if every update of
earlier blocks had been applied before the block is looked at, which is what
the ports see. The state that it reads is:

- the *above row*: one motion record for each column, 2048 columns;
- the *above warp row*: one warp model for each pair of columns, 1024;
- the *left context*: one motion record for each row of a superblock, 32;
- the *left warp context*: one warp model for each pair of rows, 16;
- the *corner store*: one motion record for each row of a superblock, 32;
- the *MV bank*: for each reference type, 16 records, a write pointer and a
  count;
- the *warp bank*: for each single reference, 8 warp models, a write pointer
  and a count;
- the temporal field of the current superblock;
- the active configuration set (see the registers).

Availability
~~~~~~~~~~~~

Let ``wmax`` and ``hmax`` be the active frame width and height less one, in
units. ``open`` is set when a header with ``frame_start`` is taken and cleared
by a reset of ``clk``. The above row is available when ``open`` and
``row > 0``; the left context when ``open`` and ``col > 0``; the corner when
both are.

Spatial samples
~~~~~~~~~~~~~~~

With ``na = min(w4, 8)`` and ``nl = min(h4, 8)``:

#. above samples ``i = 0 .. na-1``: column ``ca = col + w4 - na + i``, taken
   if the above row is available and ``ca <= wmax``; record ``above[ca]``;
   weight ``2 * w4 / na``; position ``x = 4 (ca - col) + 2``, ``y = -2``;
#. left samples ``j = 0 .. nl-1``: row ``rl = row + h4 - nl + j``, taken if
   the left context is available and ``rl <= hmax``; record
   ``left[rl mod 32]``; weight ``2 * h4 / nl``; position ``x = -2``,
   ``y = 4 (rl - row) + 2``;
#. the above-left sample, taken if the corner is available; record
   ``corner[row mod 32]``; weight 2; position ``x = -2``, ``y = -2``.

A sample is a *candidate* if it is taken, its record has ``inter`` set and
its ``ref`` equals the block's. The context counts of beat 0 count the
candidates of each kind.

Temporal candidate
~~~~~~~~~~~~~~~~~~

The block's cell is ``cy = min(15, (row mod 32 + h4/2) / 2)`` and
``cx = min(15, (col mod 32 + w4/2) / 2)``, with integer division. If temporal
candidates are enabled, the block's ``ref`` is below 7, ``open`` is set, and
the entry at ``16 cy + cx`` has ``valid`` set and ``dist`` not zero, the
block gets a temporal candidate of weight 2 with

::

   inv(d)    = floor(16384 / d)                        for d = 1 .. 31
   scale(m)  = clamp14(rshift(m * D * inv(dist), 14))
   mv0_row   = scale(mv_row)
   mv0_col   = scale(mv_col)
   mv1_row   = mv1_col = 0

where ``D`` is the active distance of the block's reference (signed, 5 bits),
``rshift(v, k) = floor((v + 2^(k-1)) / 2^k)`` and ``clamp14`` limits to
-8192 .. 8191.

Merging and rank
~~~~~~~~~~~~~~~~

Candidates are merged in this order: above samples, left samples, above-left,
temporal. A candidate whose vector key is already in the list adds its weight
to that entry; any other is appended with its weight. The entries are then
sorted by weight, largest first, and equal weights keep their merge order.
The first eight are kept.

Bank fill
~~~~~~~~~

While fewer than eight entries are kept, the MV bank of the block's reference
type adds entries: for ``k = 0 .. min(count, 8) - 1``, the record at index
``(pointer - 1 - k) mod 16``, unless its vector key is already in the list.
``mv_count`` is the final number of entries.

Warp candidates
~~~~~~~~~~~~~~~

A block gets warp candidates only if its header has ``warp`` set and its
``ref`` is below 7; otherwise beat 1 is all zero. Its candidates, in this order, are:

#. the left warp model ``leftwarp[((row + h4 - 1) / 2) mod 16]``, if the left
   context is available, ``row + h4 - 1 <= hmax``, and the model has ``valid``
   set and its ``ref`` equal to the block's; extended to the block;
#. the above warp model ``abovewarp[(col + w4 - 1) / 2]``, if the above row
   is available, ``col + w4 - 1 <= wmax``, and the model has ``valid`` set and
   its ``ref`` equal to the block's; extended to the block;
#. the fitted model, if it is valid;
#. for ``k = 0 .. min(count, 2) - 1``, the warp bank model of the block's
   reference at index ``(pointer - 1 - k) mod 8``, extended to the block.
   A bank model is taken as stored, whatever its own ``valid`` and ``ref``
   fields hold.

The warp bank keeps eight models of each single reference, but only the
newest two can reach a list. The older six are state that no port shows, and
a bank of two would give the same lists.

A candidate whose parameter key equals that of an earlier one is dropped. The
first four remain.

A model ``M`` is extended to the block by

::

   dx  = 4 (col - M.anchor_col)        dy = 4 (row - M.anchor_row)
   tx' = clamp16(M.tx + rshift((M.a - 8192) dx + M.b dy, 10))
   ty' = clamp16(M.ty + rshift(M.c dx + (M.d - 8192) dy, 10))

with anchor ``(col, row)`` and all other fields kept. ``clamp16`` limits to
-32768 .. 32767.

Fitted model
~~~~~~~~~~~~

The samples of the fit are the candidates among the spatial samples (above,
left, above-left, in that order), the first eight of them. ``n`` is their
number, ``(x, y)`` their positions in pixels, and ``u = mv0_col``,
``v = mv0_row`` their motion. There is no fitted model if ``n < 3``. All
arithmetic below is exact on signed integers.

::

   Sx = sum x    Sy = sum y    Su = sum u    Sv = sum v
   Sxx = sum x*x   Sxy = sum x*y   Syy = sum y*y
   Sxu = sum x*u   Syu = sum y*u   Sxv = sum x*v   Syv = sum y*v

   Cxx = n Sxx - Sx Sx    Cxy = n Sxy - Sx Sy    Cyy = n Syy - Sy Sy
   Cxu = n Sxu - Sx Su    Cyu = n Syu - Sy Su
   Cxv = n Sxv - Sx Sv    Cyv = n Syv - Sy Sv

   det = Cxx Cyy - Cxy Cxy
   P = Cyy Cxu - Cxy Cyu    Q = Cxx Cyu - Cxy Cxu
   R = Cyy Cxv - Cxy Cyv    S = Cxx Cyv - Cxy Cxv

There is no fitted model if ``det <= 0``. Otherwise the divisor table gives
the reciprocal of ``det``:

::

   e    = floor(log2(det))
   f    = det - 2^e
   i    = rshift(f, e - 8) if e > 8, else f * 2^(8 - e)
   L(i) = floor((2^22 + (256 + i) / 2) / (256 + i))       for i = 0 .. 256

   da = rshift(P L(i), e + 4)     db = rshift(Q L(i), e + 4)
   dc = rshift(R L(i), e + 4)     dd = rshift(S L(i), e + 4)

The model is valid only if ``da``, ``db``, ``dc`` and ``dd`` all lie in
-4096 .. 4095. Then ``a = 8192 + da``, ``b = db``, ``c = dc``,
``d = 8192 + dd``. The translation is the fitted motion at the anchor: the
mean motion less each gain times the mean position, with ``N(n)`` equal to
1365, 1024, 819, 683, 585 and 512 for ``n`` = 3 to 8 (4096 / n rounded):

::

   tx = clamp16(rshift((1024 Su - da Sx - db Sy) N(n), 22))
   ty = clamp16(rshift((1024 Sv - dc Sx - dd Sy) N(n), 22))

The anchor is ``(col, row)``, ``ref`` is the block's, ``valid`` is 1 and the
reserved bits are 0.

Updates
-------

Taking the answer of block N, with motion record ``M`` and stored warp model
``W`` (``W`` is zero unless ``M`` has ``inter`` and ``warped``), applies:

#. ``corner[row mod 32]`` takes the old ``above[col + w4 - 1]``, and
   ``corner[r mod 32]`` takes ``M`` for ``row < r < row + h4``;
#. ``above[c]`` takes ``M`` for ``col <= c < col + w4``;
#. ``left[r mod 32]`` takes ``M`` for ``row <= r < row + h4``;
#. ``abovewarp[c]`` takes ``W`` for ``col/2 <= c < (col + w4)/2``;
#. ``leftwarp[r mod 16]`` takes ``W`` for ``row/2 <= r < (row + h4)/2``;
#. the MV bank insert, below;
#. if ``M`` has ``inter`` and ``warped``, its ``ref`` is below 7 and ``W`` is
   valid, ``W`` goes into the warp bank of ``M.ref`` at its pointer, the
   pointer advances modulo 8 and the count grows up to 8.

The reserved reference types of ``M`` are mapped to 0 before anything is
stored, so stored records hold the mapped type.

MV bank insert
~~~~~~~~~~~~~~

Revision A inserts every ``M`` with ``inter`` set: the record goes into the
bank of ``M.ref`` at its pointer, the pointer advances modulo 16, and the
count grows up to 16. The last inserted record, with its type, is also kept in
the write register.

Revision B adds a valid flag to the write register. An insert sets it, and a
bank clear or a reset of ``clk`` clears it. Revision B inserts the same
records as revision A, except one whose vector key and ``ref`` equal those of
the write register while the flag is set. Such a record changes neither the
bank, nor its pointer, nor its count, nor the write register.

Bank clear
~~~~~~~~~~

Taking a header with ``frame_start`` or ``row_start`` clears both banks: all
pointers and counts of the MV and warp banks go to zero, and in revision B
the write register's valid flag is cleared. The clear comes after the update of the
previous block and before the block's own list is built. A clear leaves the
above row, the left context and the corner store as they are; the
availability rules make stale values unreachable.

Temporal field use
~~~~~~~~~~~~~~~~~~

A block whose ``row`` and ``col`` are both multiples of 32 starts a
superblock. When temporal candidates are enabled, such a block waits until the
next complete field has arrived and then makes it current. Blocks that do not
start a superblock use the current field. With temporal candidates disabled,
no field is made current and no block waits. A ``clk`` reset empties both
field buffers.

Registers
---------

The APB port has no wait states, so ``apb_pready`` is high in every access
phase, except while the ``pclk`` side is in reset, when it is low. Registers
are 32 bits wide at word addresses; ``apb_paddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E50_0001
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - 0: temporal candidates enabled
   * - 0x008
     - ``FRAME_SIZE``
     - RW
     - 0x07FF_07FF
     - 10:0 width less one, 26:16 height less one, in units
   * - 0x00C
     - ``REF_DIST0``
     - RW
     - 0x0000_0000
     - signed distances of references 0 to 3 in 4:0, 12:8, 20:16, 28:24
   * - 0x010
     - ``REF_DIST1``
     - RW
     - 0x0000_0000
     - references 4 to 6 in 4:0, 12:8, 20:16
   * - 0x020
     - ``APPLY``
     - WO
     -
     - writing 1 to bit 0 applies the set; reads return 0
   * - 0x024
     - ``STATUS``
     - RO
     - 0x0000_0000
     - 0 request open, 1 acknowledge, 2 pending set waiting for a frame start

Bits not named read 0 and are ignored on write. An access to any other address
completes with ``apb_pslverr`` high, reads 0 and has no effect. A write to
``ID`` or ``STATUS`` completes with ``apb_pslverr`` high and has no effect.

Configuration sets
~~~~~~~~~~~~~~~~~~

``CTRL``, ``FRAME_SIZE``, ``REF_DIST0`` and ``REF_DIST1`` form one set. The
registers at these addresses can be written at any time. Only the *active*
set in the ``clk`` domain is used by the lists, and it changes only when a
header with ``frame_start`` is taken. The steps are:

#. software writes the registers and then 1 to ``APPLY``;
#. the set is copied into a staging set and a request opens (``STATUS[0]``);
#. the ``clk`` side copies staging into its *pending* set, marks it waiting
   and acknowledges; the request closes once the acknowledge is seen;
#. the next header with ``frame_start`` makes the pending set active and
   clears the waiting mark. Without a waiting set, a frame start keeps the
   active set. The pending set becomes active when the header leaves the
   skid buffer to start its block; while software keeps the ``STATUS[2]``
   rule of the next step, this cannot be told from the port transfer;
#. software applies a set for every frame, and sends the frame's first header
   only after ``STATUS[2]`` has read 1.

An ``APPLY`` write, whatever the value of bit 0, completes with
``apb_pslverr`` high and has no effect while a request is open, while the
acknowledge is still high, or while ``STATUS[2]`` shows a waiting set. After a reset of either side ends, ``STATUS``
settles within 8 ``pclk`` cycles, and software reads it only after that.
Software therefore applies the set of frame
F+1 once ``STATUS`` reads 0. A set is never overwritten before a frame has used
it.

Resets
------

``rst_n`` and ``presetn`` each pass a two-flop synchronizer in their own
domain. The synchronizer's output closes the domain's ready ports two or three
cycles after the port falls. ``presetn`` takes effect on the ``pclk`` side in
the same cycle; ``rst_n`` takes effect on the ``clk`` side one cycle later,
three or four cycles after the port falls, and ends three or four cycles
after it rises. Each reset must stay low for at least four cycles of its own
clock.
The ready outputs (``hdr_ready``, ``sel_ready``, ``tmv_ready``,
``apb_pready``) are registered and gated by their domain's synchronizer
output, so each is low from the cycle in which its domain's reset takes effect
(on the ``clk`` side from the cycle before) until one cycle after the reset
ends. Both list valids are registered, so each is low from one cycle after
the ``clk`` reset takes effect until one cycle after it ends. An access phase in that last cycle completes one cycle later. Once a reset of
``clk`` ends, ``hdr_ready`` and ``tmv_ready`` are high, and ``sel_ready``,
both list valids and ``lst_last`` are low until a transfer changes them.

A reset of ``clk`` alone drops every header, list and answer in flight, empties
both field buffers, clears ``open``, all bank pointers and counts (and in
revision B the write register's valid flag), and returns the pending and active sets to their reset
values and clears the waiting mark. The above row, the left context and the
banks' contents are kept but cannot be reached before the next frame start.
The APB registers keep their values, and a request that was open stays open
until the ``clk`` side has left reset and acknowledged it. While the ``clk``
side is in reset, ``hdr_ready``, ``sel_ready`` and ``tmv_ready`` are low and
both list valids are low. The first header after the reset must have
``frame_start``; until one comes, blocks see no neighbours.

A reset of ``pclk`` alone returns the APB registers to their reset values and
drops an open request. The pending and active sets and the waiting mark are
kept. ``apb_pready`` is low while the ``pclk`` side is in reset.

The ``clk`` side takes no request while ``presetn`` is low, as seen through
its own two-flop synchronizer in the ``clk`` domain. A request that the
``pclk`` side holds from power-up, or while its reset is taking effect, is
therefore never copied, and after both resets ``STATUS`` reads 0 whatever the
power-up state.

Where requests meet
-------------------

- Line-buffer read against update: the list of block N+1 sees the update of
  block N in full, including an answer taken in the same cycle as header N+1.
- Bank insert against the next read: the bank fill of block N+1 sees the
  insert of block N.
- Temporal write against read: a beat never writes the current field.
- A configuration write while a request is open completes at once; the request
  carries the staging set, which the write does not touch.
- An ``APPLY`` while a request is open or a set is waiting: refused with
  ``apb_pslverr``, as above.
- A consumer stall against the next answer: the answer of block N can be
  taken once the parser has taken beat 1, whatever inter prediction does; the
  list of block N+1 waits until both consumers have taken both beats of N.
- Header N+1 before answer N: the header is held in the skid buffer, and the
  list of N+1 waits for the answer.

Scan
----

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chains
0 to 6 hold the ``clk`` registers and chain 7 the ``pclk`` registers, from
``scan_in[i]`` to ``scan_out[i]``. Every scan flop inverts, so a chain of an
odd length gives its input inverted. ``scan_out`` is 0 in functional use
before scan insertion.
