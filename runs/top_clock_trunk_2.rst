Top: the clock trunk at a width that the router keeps
=====================================================

Run p18 brought the ``clk`` port to the eight tile clock pins in 306.7 to
312.8 ps at SS with the late derate, against the 300 ps of the clock plan.
The trunk's rule asked for twice the least width and spacing on M4 to M7,
and every wire of the trunk in p18's routed DEF is written ``TAPER``: the
router kept the least width everywhere. The technology LEF gives each of
these layers a table of widths (``LEF58_WIDTHTABLE``): on M6 and M7 0.032,
0.16, 0.288, 0.416 and 0.544 um, on M4 and M5 0.024, 0.12, 0.216 um and up.
Twice the least width is in none of them, and the router says so (DRT-9973,
"the layer's table of widths lacks theirs").

Trial
-----

On p18's database after the clock tree, every net but the eleven of the
trunk (the port's net, three trunk steps, the root, two branches and four
taps) was removed, and the trunk was routed alone by the global and the
detailed router, extracted with the platform's RC rules and timed at SS
(SS views of the buffers and the tile's slow view, 5% late derate on all
delays), with the clock defined before the global route, so that the
trunk's nets count as clock nets. This ran in a scratch session and is not
part of the flow.

.. list-table:: Port to the tile pins at SS, trunk routed alone on p18's placement
   :header-rows: 1

   * - Trunk rule
     - Layers of the trunk's nets
     - Wire kept at the least width
     - Tile pins
   * - twice the width and spacing on M4 to M7 (p18)
     - M4 to M7
     - 1,831 um, all of it
     - 282.8 to 285.9 ps
   * - 0.12 um on M4 and M5, 0.16 um on M6 and M7, spacing 0.072 um
     - M6 and M7
     - 5 um, next to pins
     - 256.9 to 258.6 ps

The wide rule brings the pins 27 ps sooner. The trial reads about 25 ps
below p18's routed figure for the same trunk, since nothing else is routed
around it: no detours, no neighbours.

Two first tries were not valid and are not in the table. Without a clock
defined at the global route, the trunk's nets were plain signals and went
on M2 (the wide rule then read 305 to 368 ps, and 0.288 um on M6 and M7
read 323 to 400 ps, on wires that the rule did not reach).

Change
------

``flow/anemone_lra/closure/cts_pre.tcl`` gives the trunk's rule the widths
of the second row, and the top's ``MIN_CLK_ROUTING_LAYER`` is M6, so that
clock nets that reach no register or macro (the trunk, and the upper levels
of the top's own tree) route on M6 and M7. Run p19 carries both, together
with the narrower tile of t13; its figures are in ``runs/top_route_4.rst``.

Not checked here: the routed trunk among the rest of the design, hold, and
the balance of the top's own tree against the tiles' registers, which a
faster trunk moves.
