Top: placement on the sized tile, with the denser spine grid
=============================================================

The tile flow sized the tile from its first synthesis at 174.96 x 87.48 um,
and the top's floorplan followed without a change to its scripts: a die of
900 x 315 um (2.9:1), a tile pitch of 186.624 um (27 M7 pairs of
6.912 um, channels of 11.664 um) and a spine of 135.5 um. The spine's M5
and M6 pairs now run at half their former pitches (run record "Top: first
look at the grid's drop"). Sorted QR had split its squares into halves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, of them registers
     - 55,253, 10,501
   * - Cells placed, taps and repair buffers included
     - 87,740, of them SLVT 4,444 (5.1%)
   * - Worst setup slack at SS after placement
     - -303.3 ps, dispatch bit 151 to ``u_tile_1``
   * - Total negative slack
     - -2,699 ps, 41 endpoints of clk: the dispatch bus and the tiles'
       ``in_data``, and two paths in sorted QR
   * - After a trial repair of the placed database (not kept)
     - -109.4 ps, TNS -10,425 ps: ``rst_n`` to ``res_valid`` (-109.4) and
       ``mat_ready`` (-78.8), the reciprocal's stage 3 (-109.3) and the
       squares' halves (-108.3) in sorted QR
   * - Global route overflow after 30 rounds
     - 137 tracks on 137 edges, 0.1% of the die, worst between the north
       tiles' ports at x = 600 um
   * - Fullest spine cut (x = 80 um, inside sorted QR)
     - 2,520 of 8,456 tracks (29.8%)
   * - Spine cuts where only the buses run
     - 5% to 24%

The worst path before repair is a placement artifact: one BUFx10 at
x = 636 um drives bit 151 of the dispatch bus to six tile pins from
x = 265 to 638 um, with a slew of 2.2 ns at the far pin. The trial repair
splits such nets, and the dispatch bus then meets.

What remains after repair is sorted QR's logic depth, as in the last runs,
and the two reset paths. ``rst_n`` enters on the south edge at x = 434 um
and must reach ``res_valid`` on the east edge, about 560 um away, within
500 ps; the gate that joins it to the result valid sits halfway and is a
NOR3xp33 with a 199 ps slew. The placement of that gate next to the port
register and a stronger cell are for the repair after the clock tree; if
that is not enough, the port budget or the reset's path in the RTL has to
give.

The floorplan check passed, with 26 VDD and 25 VSS M7 straps over every
tile.

Not checked: the clock tree, hold, and the drop with the new grid on this
die.
