Top: first clock trunk on the placed top
========================================

``flow/anemone_lra/clock_trunk.tcl`` builds the trunk of the clock plan on
the placed top (tile of 174.96 x 87.48 um): a buffer next to the ``clk``
port, then buffers at even steps up the west channel and along the spine's
middle, the root at x = 439.6 um, two branches and four taps, each tap
driving the clock pins of a north and a south tile. The buffers are SLVT
BUFx12f, and the trunk's nets route on M6 and M7 at twice the width and
spacing. The top's own sinks hang from one buffer beside the root, and the
tree builder makes trees only below it, below the clock gates and on
``hclk``. It was run in a scratch session on the placed database, followed
by a global route and an estimate from it; it is not yet called by the
flow.

.. list-table:: Arrival at the eight tile clock pins, early to late, ps at SS
   :header-rows: 1

   * - Step between trunk buffers
     - Levels, port to pins
     - Arrival
   * - about 250 um
     - 6
     - 322 to 371
   * - about 180 um
     - 7
     - 302 to 351
   * - about 140 um
     - 8
     - 300 to 348

The H-tree holds the eight pins within 8 ps of each other, well inside the
40 ps that the clock plan gives at the tile pins. The arrival, midway
between early and late, is about 320 ps with steps of 180 um, 20 ps over
the 300 ps of the clock plan. Of it, about 190 ps go to the 543 um from the
port to the root and 130 ps to the 348 um of the tree. A first version
without a buffer at the port read 270 to 305 ps, because the estimate
charges nothing for the port's own driver; the buffer next to the port is
what the chip needs. Stronger cells at the root and the branches, which
drive two long branches each, are the next thing to try.

With the trees built below the top's tap, the top's own registers went
badly wrong: the tree below the one buffer at the root reached its 722
sinks in 316 to 471 ps, and every clock gate then started a tree of its own
that the builder does not balance against its parent, so the registers of
sorted QR behind its gates arrived up to 1,364 ps after the port. The top's
own sinks need another scheme, trees from taps along the trunk near the
logic with the gates inside the balanced tree, before the trunk goes into
the flow.

Not checked: detailed routes, hold, and the tile's real insertion.
