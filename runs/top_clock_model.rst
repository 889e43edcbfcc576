Top: clock trunk against the tile's width
=========================================

The clock plan gives 300 ps from the ``clk`` port at the southwest corner to
the tiles' clock pins. The path runs up the west channel to the middle of
the spine, east to the root of the H-tree, and then through three levels of
the tree to the farthest tile's pin. ``flow/anemone_lra/trunk_model.py``
takes its lengths from the floorplan geometry and times it in OpenSTA at
SS: a chain of buffers at a given spacing, straight M7 wires of one, two or
three times the least width with resistance and capacitance spread over ten
segments, each side branch of the tree loaded like the path itself, and no
derate.

A first try in the router's own estimate, with the trunk buffers placed on
the placed top, gave 584 to 706 ps; it prices clock wires by the layers on
which they will be routed and ignores the wire values given for the clock,
so the model was written instead.

.. list-table:: Port to the farthest tile pin, ps at SS
   :header-rows: 1

   * - Trunk
     - Tile 126 x 63 um (path 650 um)
     - Tile 175 x 87 um (path 891 um)
     - Tile 208 x 104 um (path 1,037 um)
   * - BUFx12f LVT every 200 um, M7 1W
     - 288
     - 376
     - 441
   * - BUFx12f LVT every 200 um, M7 2W
     - 248
     - 320
     - 365
   * - BUFx12f SLVT every 200 um, M7 2W
     - 216
     - 280
     - 322
   * - BUFx12f SLVT every 200 um, M7 3W
     - 207
     - 267
     - 302

With the tile of 126 x 63 um the trunk had 50 to 90 ps to spare. The tile
that the tile flow now plans, 208.44 x 104.22 um, widens the die to 1035 um,
and the path from the corner grows to 1,037 um; no trunk in the model meets
300 ps before the 5% derate, and the best (SLVT buffers every 200 um on M7
three times as wide) reaches 317 ps with it. The route is already the
shortest: the root must sit at the middle of the spine for the skew, and
the port must stay at the corner.

What can bring it back: a tile that is narrower along the spine, or a share
of the 595 ps that gives the top more than 300 ps and the tile less than
240 ps. The trunk then needs a wide non-default rule on M7 and SLVT
buffers in any case.

The tile flow then sized the tile from its first synthesis at
174.96 x 87.48 um. The path is 891 um, and SLVT buffers on M7 twice or
three times the least width reach the pins in 280 or 267 ps, 294 or 280 ps
with the derate: the budget holds, by 6 to 20 ps, only with both.

Not checked: routed wires, via resistance, coupling and the loads of the
top's own registers on the trunk.
