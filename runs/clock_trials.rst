Clock tree trials
=================

The plan (Architecture, Clock and power) asks for a trunk of large SLVT
buffers from the southeast pin to the core centre, an H-tree to four quadrant
taps with the east taps in the warp channel, leaf trees under the taps, and
free branches padded to the gated ones, within 350 ps of insertion and 80 ps
of skew at SS. Two trials built that structure on the placement of the
current netlist with ``make cts CLOCK_TRUNK=1`` (``flow/clock_trunk.tcl``
before the tree builder, ``flow/cts_balance.tcl`` after it). Figures are the
tree stage's, at SS with the platform's clock wire estimate on M5, read by
``scripts/clock_tree.tcl`` and by the balance script's own log. C1 ran an
earlier form of the two scripts, which was not kept; C2 is what
``CLOCK_TRUNK=1`` builds from the committed scripts.

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk
     - Padding
     - Leaves before padding (ps)
     - After padding (ps)
     - Pad buffers
     - Clock check at the tree stage
   * - C1
     - 2 hops up the warp channel (about 125 and 105 um)
     - each leaf net, 4 rounds
     - 290 to 461
     - 451 to 471
     - 4,000
     - FAIL: insertion 546 ps, skew 37 ps
   * - C2
     - 5 hops of at most 60 um, west along the south band and north up the
       scan channel
     - each clock gate and free tap first, then each leaf net
     - 333 to 503
     - 489 to 512
     - 2,045
     - FAIL: insertion 569 ps, skew 36 ps

The taps stood at x 47.4 and 147.1 um, y 74.5 and 219.2 um (the east pair in
the warp channel, 32.6 um wide). In C2 the clock reached the H-tree's centre
after 221 ps: each trunk hop costs 35 ps, most of it the BUFx24 itself, so
more hops do not help and fewer give longer wires. The centre, an arm and a
72 um branch to the tap add 100 ps, the free leaf trees three buffer levels
(about 100 ps), and the gated branches a gate and up to four levels more. The
latest leaf, which every other is padded to, then lies near 500 ps, 150 ps
over the budget, while the same placement with the tree builder's own tree
gives 323 ps of insertion and 42 ps of skew at the same stage (clock check
PASS). The builder's tree has no single centre: its top levels run from the
pin straight to the sink clusters.

The tree builder's tree, with the SRAM clock pins hung on register leaves
(DR-6), became the plan's clock structure (plan, Clock and power), and DR-22
in the review table records why. The two trial scripts and the
``CLOCK_TRUNK`` switch left the flow after that, since no build used them;
they stand at commit f3ec11f in the history, where ``make cts CLOCK_TRUNK=1``
repeats C2.
