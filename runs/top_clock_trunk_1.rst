Top: first clock trunk on the placed top
========================================

``flow/anemone_lra/clock_trunk.tcl`` builds the trunk of the clock plan on
the placed top (tile of 174.96 x 87.48 um): a buffer next to the ``clk``
port, one every 250 um up the west channel and along the spine's middle,
the root at x = 439.6 um, two branches and four taps, each tap driving the
clock pins of a north and a south tile. The buffers are SLVT BUFx12f, and
the trunk's nets route on M6 and M7 at twice the width and spacing. The
top's own sinks hang from one buffer beside the root, and the tree builder
makes trees only below it, below the clock gates and on ``hclk``. It was
run in a scratch session on the placed database, followed by the tree
builder, a global route and an estimate from it; it is not yet called by
the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trunk alone (no tree below the root)
     - Trunk and trees
   * - Arrival at the tile clock pins, early to late (ps)
     - 270 to 305
     - 324 to 374
   * - Spread across the eight tile pins (ps)
     - 2
     - 8
   * - Latency of the top's own registers (ps)
     - 
     - 316 to 1,364

Trunk settings tried before, with the top's sinks on one buffer and no tree
below it (early arrival at the farthest tile pin):

.. list-table::
   :header-rows: 1

   * - Buffers, spacing, wire
     - ps
   * - SLVT BUFx12f, 200 um, M6 and M7 at the least width
     - 332
   * - SLVT BUFx12f, 200 um, twice the width and spacing
     - 293
   * - SLVT BUFx12f, 250 um, twice
     - 272
   * - SLVT BUFx12f, 250 um, three times
     - 272
   * - SLVT BUFx16f, 200 um, twice
     - 296
   * - LVT BUFx12f, 200 um, twice
     - 340

The H-tree holds the tiles within 8 ps of each other, well inside the 40 ps
that the clock plan gives at the tile pins, and the trunk alone meets the
300 ps to the pins. With the trees below it, the tile pins came 50 ps later,
with the trunk's buffers where they were, and the top's own registers went
badly wrong: the tree below the one buffer at the root reached its 722 sinks
in 316 to 471 ps, and every clock gate then started a tree of its own that
the builder does not balance against its parent, so the registers of sorted
QR behind its gates arrived up to 1,364 ps after the port. The top's own
sinks need another scheme: trees from taps along the trunk near the logic,
with the gates inside the balanced tree, before the trunk goes into the
flow.

Not checked: detailed routes, hold, and the tile's real insertion.
