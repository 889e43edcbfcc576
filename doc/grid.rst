Power grid
==========

The top is fed from a checkerboard of VDD and VSS bumps over the whole die.
Straps on M9 down to M5 and the cell rails on M2 and M1 carry the supply to
the standard cells of the top and to the six SRAMs. M7 straps cross the eight
tiles, whose full-width M6 straps are their supply pins, and the tile carries
the supply on to its cells through a separate grid. M8 and M9 carry power
only. ``flow/anemone_lra/pdn.tcl`` builds the straps of the top and
``flow/anemone_lra/bumps.tcl`` draws the bump landings. Both take their
positions from the floorplan geometry, so the grid follows the size of the
tile. ``flow/lra_tile/pdn.tcl`` builds the grid of the tile.

Bumps
-----

The bumps lie on a 45 um array, 19 columns by 7 rows on the 855 x 315 um
die, with centres at x = 22.5 + 45 i and y = 22.5 + 45 j. A bump is VDD
where i + j is even and VSS where it is odd, which gives 67 VDD bumps and
66 VSS bumps. Each bump lands on four strips of M9, 2 um wide and 1.3 um
apart across the bump's 15 um. The parts of the strips under the bumps are
the pins of the two nets, 268 pin shapes of VDD and 264 of VSS. M9 may be
no wider than 2 um (rule M9.W.5 of the deck), which the 15 um squares and
11.9 um straps of run p18 broke (run record "Top: the whole sign-off of p18
to its verdict").

The drop analysis of the top treats these pin shapes as ideal supplies on
M9. The resistance of the bumps, the package and the board is therefore in
no figure of this chapter.

Straps
------

.. list-table:: Straps of the top
   :header-rows: 1

   * - Layer
     - Direction
     - Width, um
     - Pitch, um
     - Pattern
     - Over
   * - M9
     - north-south
     - 2.0
     - 45 for each group
     - a group of four VDD straps, 1.3 um apart, from 9.5 um east of each
       bump column (x = 32.0 + 45 i), and a group of four VSS straps ending
       9.5 um west of it (x = 13.0 + 45 i), each group 11.9 um wide
     - whole die
   * - M8
     - east-west
     - 2.0
     - 7.5 for each pair
     - six pairs to a bump pitch, one pair astride the middle of each bump
       row
     - whole die
   * - M7
     - north-south
     - 0.544
     - 6.784 for each pair
     - 27 pairs to a tile pitch, on M7 tracks, VDD 1.680 um east of the west
       edge of each tile
     - whole die, tiles included
   * - M6
     - east-west
     - 0.288
     - 5.4 for each pair
     -
     - spine, channels, SRAMs
   * - M5
     - north-south
     - 0.12
     - 3.392 for each pair, half the M7 pitch
     -
     - spine, channels, SRAMs
   * - M2, M1
     - east-west
     - 0.018
     - 0.27
     - rails of the cell rows
     - spine, channels

In a checkerboard each bump column and row holds both nets, so no strap can
run under the bumps. The M9 straps run between the columns instead, 2 um
clear of the bumps, and the strips of each landing reach sideways across the
group of their net, east for a VDD bump and west for a VSS bump. A column of
bumps then feeds one VDD group and one VSS group, whichever net each bump
carries.

M8 is limited to 2 um in width, so it carries the current east and west in
many narrow straps. M5 and M6 are dense in the spine because sorted QR packs
its cells there at about half the core, and its current is the highest of
the top's standard cells. The grid leaves M5 and M6 off the tiles, whose
layouts take M1 to M6, and reaches the M4 pins of the SRAMs from M5.

.. list-table:: Straps of the tile
   :header-rows: 1

   * - Layer
     - Direction
     - Width, um
     - Pitch, um
     - Where
   * - M6
     - east-west
     - 0.288
     - 5.4 for each pair in the port band, 2.7 in the north band over the
       Givens array
     - full width, 24 straps of each net, which are the supply pins of the
       tile (the Givens array lies north of y = 39.15 um in the tile)
   * - M5
     - north-south
     - 0.12
     - 2.7 for each pair
     - whole tile
   * - M2, M1
     - east-west
     - 0.018
     - 0.27
     - rails of the cell rows

Vias
----

.. list-table::
   :header-rows: 1

   * - Layers
     - Where
     - Cut pitch, um
   * - M8 to M9
     - same-net crossings
     - 0.114
   * - M7 to M8
     - same-net crossings
     - tool default
   * - M6 to M7
     - spine and channels, and the M6 pins of the tiles
     - 0.078
   * - M5 to M6, M2 to M5, M1 to M2
     - spine and channels
     - tool default
   * - M4 to M5
     - the M4 pins of the SRAMs
     - tool default

The cut pitches keep the V6 and V8 arrays at the spacing that the rule deck
requires.

Tile feed points
----------------

The supply enters a tile only where an M7 strap of the top crosses an M6
strap of the tile, through a V6 array. The tile pitch of 183.168 um holds
27 M7 pairs of 6.784 um (Floorplan, Tile pitch and channels), so all
placements see the same crossings, in the north row (R0) and in the
mirrored south row (MX) alike. Over the 171.72 um of a tile lie 26 VDD
straps at x = 1.680 + 6.784 k and 25 VSS straps at x = 5.072 + 6.784 k, in
the coordinates of the tile. With 24 M6 straps of each net this gives 624
VDD and 600 VSS feed points. The M6 between two crossings belongs to the
tile and counts in its drop.

``make tile-feeds`` runs ``scripts/tile_feed_points.py`` on the routed tile
and the floorplan numbers and writes the points to
``signoff/lra_tile_feeds.toml``. The tile's sign-off takes them as its power
sources, so its drop is measured from the crossings to its cells.
``make signoff`` fails if the committed file differs from a fresh one. You
must run ``make tile-feeds`` again after a change to the tile's grid, its
size or the M7 pitch.

The current does not enter the tile evenly. In tile t13 the highest
crossing carries 132.46 uA on VDD and 154.88 uA on VSS, 4.19 and 4.71 times
the mean of 31.62 and 32.88 uA. Both lie on the southernmost M6 strap of the
north band, over the boundary cell (``u_boundary``), at (55.952, 40.034)
and (52.560, 39.650) um in the tile. In both rows that is about 40 um from
the tile edge that faces the spine. The 442 VDD and 425 VSS crossings of
the north band carry 59.5% and 60.8% of the tile's current.

IR budget
---------

The static drop may be at most 3% of 0.7 V, 21 mV, on each rail at 1.25
times peak power. Static drop is linear in current, so that is 2.4%
(16.8 mV) at peak, which the specification shares between the levels as
1.8% for the top, from the bumps to the tile pins, and 0.6% for the tile,
from its pins to its cells. Sign-off judges each level against its share at
peak.

.. list-table:: Static drop of each level at peak power
   :header-rows: 1

   * - Level
     - Share at peak
     - VDD
     - VSS
     - Run
   * - Top, bumps to any pin
     - 1.8% (12.6 mV)
     - 5.67 mV (0.81%)
     - 6.69 mV (0.96%)
     - top p27
   * - Tile, feed points to any cell
     - 0.6% (4.2 mV)
     - 2.04 mV (0.29%)
     - 2.34 mV (0.33%)
     - tile t13

The two figures do not simply add at a placement. The solve of the top
loads each tile evenly over its pins and reports one supply terminal for
each tile, near its middle, while the current of the tile enters mostly at
a few crossings over the Givens array (Design review, R6). ``make check-ir``
therefore bounds the drop of each placement and rail as::

    1.25 x (r x d_top + d_tile)

where d_top is the drop of the top at the supply terminal of the placement,
r the ratio of the tile's highest crossing current to the mean (4.19 on VDD,
4.71 on VSS), and d_tile the worst drop of the tile from its feed points
(Project checks, IR drop per placement). No crossing carries more than r
times the mean and static drop is linear in current, so r x d_top bounds the
share of the top at any crossing. The worst cell of the tile need not lie
at the hottest crossing, so the sum bounds the drop whichever way the tile
is turned. Note that d_top is read at the terminal near the middle of the
tile, not at each crossing, and that the crossing currents are not applied
in the solve of the top. The figure is a bound, not a solve. The check
judges it against 21 mV, and judges the standard cells and SRAMs of the top
against the same 21 mV with the drop of the top's solve times 1.25.

In the bound the share of the top reaches 14.1 mV (2.0%) at peak, for
``u_tile_3`` on VDD, which is above its 1.8%. The tile's 0.29% and 0.33%
leave room for it within the 2.4% at peak, and the worst placement,
``u_tile_7`` on VSS, reads 20.27 mV (2.90%) at 1.25 times peak.

Peak power
----------

Peak power is the mean power of the routed netlist over the sustained
workload of the testbench, read by sign-off at the TT corner (typical
libraries, 0.7 V, 25 C) with the parasitics that it extracts, in the
function mode, with ``clk`` at 1.0 ns and ``hclk`` at 2.5 ns. The activity
of all pins comes from a simulation without cell delays, so glitch power
is not counted. The parts are counted as follows:

- The standard cells of the top take their activity from the ``workload``
  run of the top testbench, 768 matrices in three full blocks back to back
  with ``res_ready`` high. The mean is taken over the whole run of
  19,897 ns, the start and the drain of the last block included (top p27).
- Each tile counts with the power from the sign-off of the tile, 13.81 mW
  (tile t13). That comes from the ``workload`` run of the tile testbench,
  256 matrices fed without pause, with a result every 144 cycles from cycle 198 to the
  end of the run at 36,929 ns. The top's workload does not set the power of
  a tile.
- Each SRAM counts with the power that its typical-only Liberty view gives
  for the activity of the workload, 2.82 to 2.85 mW, plus the fixed power
  of the specification, 5 mW for each 256x256 and 3 mW for each 256x128
  (``macro_mw`` under ``[power]`` in the limits of the top). Sign-off adds
  the fixed power to that of the view, so a 256x256 counts 7.83 to 7.85 mW
  and a 256x128 5.82 to 5.83 mW.

The specification takes the peak load with every tile busy and both banks
accessed each cycle. The testbenches see only the ports and print no busy
share for each tile, so the bench does not yet show that every tile is
busy, nor how often each bank is accessed (Testbenches, Limits). What the
benches do show is the matrix interval of 19 cycles in the top's workload,
511 intervals in 9,709 cycles after the first block (top p27), and the tile
interval of 144 cycles (tile t13). Dispatch hands the matrices to the tiles
in turn (Top level, Order and rates), so each tile receives one every
8 x 19 = 152 cycles and would be busy for 144 cycles in 152 (95%).
That is an argument from the two intervals, not a measurement. Each tile
counts with the tile run, in which it is kept busy to the end, so the power
of the tiles in the figure of the top does not rest on that share.

Results
-------

The figures of the top come from top p27 in ``make signoff`` of commit
23b08f3, those of the tile from tile t13 in ``make signoff`` of commit
ff9a537, and the placement bounds from ``make check-ir`` on the sign-off
data of tile t13 and top p27. Positions are the lower left corners of the
macros on the die, in um (Floorplan, Placement). Each drop is given at 1.25
times peak power, in mV and as a share of 0.7 V, against the limit of 21 mV
(3%). For the
standard cells and the SRAMs it is the worst drop of the top's solve at
their supply terminals, times 1.25.

.. list-table:: Peak power and static drop at 1.25 times peak
   :header-rows: 1
   :widths: 24 22 10 14 14 16

   * - Part
     - Position
     - Peak power, mW
     - VDD, mV
     - VSS, mV
     - Basis
   * - ``u_tile_0``
     - north row, R0 at (56.448, 226.800)
     - 13.81
     - 19.56 (2.79%)
     - 19.36 (2.77%)
     - power tile t13, drop ``make check-ir`` on t13 and p27 (bound, estimate)
   * - ``u_tile_1``
     - north row, R0 at (239.616, 226.800)
     - 13.81
     - 19.35 (2.76%)
     - 17.49 (2.50%)
     - power tile t13, drop ``make check-ir`` on t13 and p27 (bound, estimate)
   * - ``u_tile_2``
     - north row, R0 at (422.784, 226.800)
     - 13.81
     - 19.54 (2.79%)
     - 18.06 (2.58%)
     - power tile t13, drop ``make check-ir`` on t13 and p27 (bound, estimate)
   * - ``u_tile_3``
     - north row, R0 at (605.952, 226.800)
     - 13.81
     - 20.17 (2.88%)
     - 20.21 (2.89%)
     - power tile t13, drop ``make check-ir`` on t13 and p27 (bound, estimate)
   * - ``u_tile_4``
     - south row, MX at (56.448, 2.160)
     - 13.81
     - 19.51 (2.79%)
     - 19.47 (2.78%)
     - power tile t13, drop ``make check-ir`` on t13 and p27 (bound, estimate)
   * - ``u_tile_5``
     - south row, MX at (239.616, 2.160)
     - 13.81
     - 19.31 (2.76%)
     - 17.56 (2.51%)
     - power tile t13, drop ``make check-ir`` on t13 and p27 (bound, estimate)
   * - ``u_tile_6``
     - south row, MX at (422.784, 2.160)
     - 13.81
     - 19.41 (2.77%)
     - 18.02 (2.57%)
     - power tile t13, drop ``make check-ir`` on t13 and p27 (bound, estimate)
   * - ``u_tile_7``
     - south row, MX at (605.952, 2.160)
     - 13.81
     - 20.12 (2.87%)
     - 20.27 (2.90%)
     - power tile t13, drop ``make check-ir`` on t13 and p27 (bound, estimate)
   * - Standard cells of the top
     - spine and channels
     - 22.30
     - 5.68 (0.81%)
     - 6.79 (0.97%)
     - top p27 (drop an estimate)
   * - ``u_qr_buffer.u_bank_0.u_ram`` (256x256)
     - west end, MY at (2.160, 2.160)
     - 7.85
     - 7.09 (1.01%)
     - 5.34 (0.76%)
     - top p27 (estimate)
   * - ``u_qr_buffer.u_bank_1.u_ram`` (256x256)
     - west end, R180 at (2.160, 227.880)
     - 7.85
     - 7.04 (1.01%)
     - 5.23 (0.75%)
     - top p27 (estimate)
   * - ``u_result_buffer.u_bank_0_low.u_ram`` (256x256)
     - east end, R0 at (819.572, 2.160)
     - 7.85
     - 6.13 (0.88%)
     - 8.37 (1.20%)
     - top p27 (estimate)
   * - ``u_result_buffer.u_bank_0_high.u_ram`` (256x128)
     - east end, R0 at (798.532, 2.160)
     - 5.83
     - 5.70 (0.81%)
     - 6.42 (0.92%)
     - top p27 (estimate)
   * - ``u_result_buffer.u_bank_1_low.u_ram`` (256x256)
     - east end, MX at (819.572, 227.880)
     - 7.83
     - 6.07 (0.87%)
     - 8.18 (1.17%)
     - top p27 (estimate)
   * - ``u_result_buffer.u_bank_1_high.u_ram`` (256x128)
     - east end, MX at (798.532, 227.880)
     - 5.82
     - 5.61 (0.80%)
     - 6.32 (0.90%)
     - top p27 (estimate)
   * - Whole block
     - die
     - 175.81
     - 20.17 (2.88%), ``u_tile_3``
     - 20.27 (2.90%), ``u_tile_7``
     - power top p27, worst drop ``make check-ir`` (bound, estimate)

The 175.81 mW are the eight tiles (110.48 mW), the six SRAMs (43.03 mW) and
the standard cells of the top (22.30 mW, of which 4.14 mW are clock,
6.84 mW sequential and 11.31 mW combinational). They draw 251 mA at 0.7 V.

The power of the SRAMs and the total rest on the typical-only SRAM views and
on the assumed 5 and 3 mW, and so do all drops of top p27, because the
current of the SRAMs shares the grid with the rest. These figures are
estimates, as a note of the power check of sign-off says. The drops of the
tile placements are in addition bounds, not solves. The figures of tile t13
(13.81 mW, and 2.04 and 2.34 mV at peak) do not depend on the SRAMs.

.. list-table:: Terms of the bound at peak power
   :header-rows: 1

   * - Placement
     - d_top on VDD, mV
     - d_top on VSS, mV
   * - ``u_tile_0``
     - 3.25
     - 2.79
   * - ``u_tile_1``
     - 3.21
     - 2.47
   * - ``u_tile_2``
     - 3.24
     - 2.57
   * - ``u_tile_3``
     - 3.36
     - 2.94
   * - ``u_tile_4``
     - 3.24
     - 2.81
   * - ``u_tile_5``
     - 3.20
     - 2.49
   * - ``u_tile_6``
     - 3.22
     - 2.56
   * - ``u_tile_7``
     - 3.35
     - 2.95

These are the drops of top p27 at the supply terminal of each placement,
with r = 4.19 and d_tile = 2.04 mV on VDD and r = 4.71 and d_tile = 2.34 mV
on VSS (tile t13). The east column (``u_tile_3`` and ``u_tile_7``), next to
the result banks, sees the highest drop of the top on both rails.
``make check-ir`` prints the same terms for each placement, with the place
of the hottest crossing in the die.

Not analysed
------------

The following were not analysed, and no figure above covers them:

- Dynamic drop, at clock edges or on a change of load, and the effect of the
  decap cells.
- Electromigration. Sign-off does not judge current density. The solves
  write the current of each segment (``ir/VDD.current.csv`` and
  ``ir/VSS.current.csv`` of each run), and their logs give the largest
  branch current as 2.63 mA on VDD and 3.63 mA on VSS in top p27 and
  92.6 and 95.8 uA in tile t13, but no check compares them with a limit.
- The resistance of the bumps, the package and the board.
- Power at the SS and FF corners. Peak power is read at TT alone.
- The crossing currents of the tile applied in the solve of the top, which
  would replace the bound by a solve.
