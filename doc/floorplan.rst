Floorplan
=========

anemone-lra is laid out as an 855 x 315 um die, 2.7 times as wide as it
is tall, with the eight tiles in two rows of four around a spine that
holds the top's own logic. Matrices enter at the west end, where sorted QR
writes the two QR banks, and results leave at the east end, after the two
result banks. Dispatch and collect run along the spine between the ends,
and every tile's ports face the spine. The numbers below are for a tile of
171.72 x 85.86 um, the die of the tile's current floorplan; the floorplan
scripts read the tile's size from its LEF and derive everything else again,
so you only rebuild when the tile changes.

You can print the numbers for the tile in use with::

    make DESIGN=anemone_lra anemone_lra-geometry

.. figure:: images/anemone_lra_placed.png
   :width: 100%

   The placed top with stand-in tiles: sorted QR fills the west mouth and
   the west end of the spine, dispatch and collect line the spine's edges
   at the tiles' ports, and the result registers sit in the east mouth.

Placement
---------

All coordinates are the lower left corner of the macro's outline on the die,
in um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - x
     - y
     - Orientation
     - Pins face
   * - ``lra_tile``, north row
     - ``u_tile_0`` to ``u_tile_3``
     - 56.448 + 183.168 k
     - 226.800
     - R0
     - south
   * - ``lra_tile``, south row
     - ``u_tile_4`` to ``u_tile_7``
     - 56.448 + 183.168 k
     - 2.160
     - MX
     - north
   * - QR bank 0 (256x256)
     - ``u_qr_buffer.u_bank_0``
     - 2.160
     - 2.160
     - MY
     - east
   * - QR bank 1 (256x256)
     - ``u_qr_buffer.u_bank_1``
     - 2.160
     - 227.880
     - R180
     - east
   * - Result bank 0, 256x256 and 256x128
     - ``u_result_buffer.u_bank_0_low``, ``u_bank_0_high``
     - 819.572, 798.532
     - 2.160
     - R0
     - west
   * - Result bank 1, 256x256 and 256x128
     - ``u_result_buffer.u_bank_1_low``, ``u_bank_1_high``
     - 819.572, 798.532
     - 227.880
     - MX
     - west

The units of the top sit as the data flows:

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
   * - ``lra_mat_in``
     - west mouth of the spine, at the matrix pins
   * - ``lra_sqrd``
     - west end of the spine
   * - ``lra_qr_buffer``
     - west channel, next to the QR banks' pins
   * - ``lra_dispatch``, ``lra_collect``
     - along the spine, at the tiles' ports
   * - ``lra_result_buffer``
     - east channel, next to the result banks' pins
   * - ``lra_res_out``
     - east mouth of the spine, at the result pins
   * - ``lra_ahb_regs``
     - the south side of the spine's middle, at the mouth of the channel
       between ``u_tile_5`` and ``u_tile_6``, which carries its pins

The floorplan scripts find every macro by its master and its name, so a
change of hierarchy needs no new coordinates. They stop if a count is wrong
or if an SRAM is turned by 90 degrees.

Orientation of the SRAMs
------------------------

ASAP7 is a FinFET process. An SRAM turned by 90 degrees would have its fins
and gates across those of the standard cells, and the fakeram abstracts
would still pass DRC and LVS, so nothing would catch it. The SRAMs are
therefore placed in R0, MX, MY or R180 only, which keeps them 84 um tall:
33.25 um wide for a 256x256 and 16.72 um for a 256x128. Their pins lie on
the left edge in R0, on M4, and they block M1 to M4 only.

In R0 the read data takes the lowest 37 um of the edge, the write data the
next 37 um and the address and controls the top 6 um. Each flip puts the
address and controls next to the spine. The QR banks face east into the west
channel (south MY, north R180), and the result banks face west into the
east channel (south R0, north MX).

A flipped SRAM puts its M4 pins half an M4 pitch off those of an unflipped
one. Unflipped SRAMs therefore sit at multiples of 2.16 um in y (the least
common multiple of the 0.27 um row and the 0.048 um M4 pitch) and flipped
ones at odd multiples of 1.08 um, so that every pin lands on a track.

Within a result bank the 256x128 sits west of the 256x256, 4.32 um apart.
The 256x256's 523 pins leave through that gap and cross the 256x128 on M5 to
M7. A scratch route of a bank in all four orientations came out without a
marker (run record "Top: SRAM pin access and grid trial").

Tile pitch and channels
-----------------------

The tile's power pins are full-length M6 straps, fed where the top's M7
straps cross them. Every tile sees the same crossings if the tile pitch is a
whole number of M7 power pairs, each a whole number of M7 tracks (0.064 um),
and if the pitch is also a multiple of 0.192 um, so that the tile's M5 pins
fall on the top's M5 tracks. The widest channel up to 12 um that meets both
is 11.448 um, with 27 pairs of 6.784 um (106 tracks) in a pitch of
183.168 um. A row of four tiles is then 3 x 183.168 + 171.72 = 721.22 um.

Width
-----

.. list-table::
   :header-rows: 1

   * - Part
     - um
   * - Die edge to core, twice
     - 2 x 1.08
   * - Core to macros, twice
     - 2 x 1.08
   * - QR banks (256x256)
     - 33.25
   * - West channel, at least
     - 20
   * - Row of four tiles
     - 721.22
   * - East channel, at least
     - 20
   * - Result bank: 256x128, gap, 256x256
     - 16.72 + 4.32 + 33.25
   * - Sum
     - 853.1

The die is rounded up to a whole bump pitch, 19 x 45 = 855 um, and the two
channels share the spare width: 21.04 um in the west and 20.86 um in the
east. Each channel holds the registers that drive its SRAMs, with room for
the five hold buffers that each fakeram input needs at every corner, and
the wires from the pins to the spine.

Height
------

Three bounds set the height, and the largest wins:

.. list-table::
   :header-rows: 1

   * - Bound
     - um
   * - Two tile rows and a spine of at least 40 um, with margins
     - 2 x 85.86 + 40 + 4.32 = 216.0
   * - Two SRAMs and a mouth of at least 40 um for the stream pins
     - 2 x 84 + 40 + 4.32 = 212.3
   * - One third of the width
     - 285

The height is rounded up to seven bump pitches, 315 um, so the die is
2.7:1. The spine runs from y = 88.02 to 226.80 um (138.8 um) between the
tile rows, and its mouths between the SRAMs run from y = 86.16 to
227.88 um (141.7 um) at both ends. Had the die kept only the first bound,
rounded up to five bump pitches (225 um), it would have been 3.8:1. The
spine then has far more room than the top's logic needs, which the clock
trunk and the repair of the long wires can use.

Placing the SRAMs in the spine instead, in R0, would have kept the die near
3:1 as well, but it needs a spine of at least 88 um with the buses crossing
the SRAMs on M5 to M7 only, and it puts each bank's pins behind another
bank. The split columns at the ends keep the spine free for logic and let
the stream pins enter it directly.

Spine tracks
------------

All east-west wiring of the top runs in the spine on M2, M4 and M6: the
tiles own M1 to M6, and M7 runs north to south. Over the spine's 138.8 um
there are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks per um
     - Tracks over the spine
   * - M2 (7 tracks per 0.27 um row)
     - 25.9
     - 3,598
   * - M4 (0.048 um)
     - 20.8
     - 2,891
   * - M6 (0.064 um)
     - 15.6
     - 2,168
   * - Sum
     -
     - 8,657

The M6 power straps of the spine take about 300 of these. The shared
dispatch bus carries about 255 wires and the collect bus about 383, so the
two buses need 638 tracks through the whole length, 7% of the spine, before
the local logic. The first global route counts the nets that cross the
spine at cuts every 20 um; ``make DESIGN=anemone_lra
anemone_lra-placed-report`` writes them to ``placed_report/spine.txt``.

Power grid
----------

The grid follows the floorplan numbers, so it moves with the tile's size.
``flow/anemone_lra/pdn.tcl`` builds the top's straps,
``flow/anemone_lra/bumps.tcl`` draws the bump landings and
``flow/lra_tile/pdn.tcl`` builds the tile's grid. The widths, pitches and
figures are in the power grid chapter (Power grid, Straps and Results), and
this section gives the reasons for them.

Bumps and straps
~~~~~~~~~~~~~~~~

In a checkerboard every bump column and row holds both nets, so no strap
can run under the bumps. The M9 straps run between the columns instead,
2 um clear of the 15 um bumps. Each column has a group of four VDD straps
starting 9.5 um east of it (the first at x = 32.0 + 45 i) and a group of
four VSS straps ending 9.5 um west of it (the last at x = 13.0 + 45 i),
each group 11.9 um wide. Each bump lands on four M9 strips, 2 um wide and
1.3 um apart, which reach sideways across the group of their net, east for
a VDD bump and west for a VSS bump. A column of bumps then feeds one VDD
group and one VSS group, whichever net each bump carries. M9 may be no
wider than 2 um (rule M9.W.5 of the deck), which the 15 um squares and
11.9 um straps of run p18 broke (run record "Top: the whole sign-off of p18
to its verdict").

M8 is held to the same 2 um, so it carries the current east and west in
six pairs to a bump pitch, with one pair astride the middle of each bump
row. The M7 pairs lie on M7 tracks, with a VDD strap 1.680 um east of the
west edge of each tile, and 27 of them fill a tile pitch (Tile pitch and
channels). M5 runs at half the M7 pitch. M5 and M6 are dense in the spine
because sorted QR packs its cells there at about half the core, and its
current is the highest of the top's standard cells. The grid leaves M5 and
M6 off the tiles, whose layouts take M1 to M6, and reaches the M4 pins of
the SRAMs from M5. In the tile the dense M6 straps lie over the Givens
array, north of y = 39.15 um in the tile.

.. list-table:: Vias of the top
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
~~~~~~~~~~~~~~~~

The supply enters a tile only where an M7 strap of the top crosses an M6
strap of the tile, through a V6 array. Since the tile pitch of 183.168 um
holds 27 M7 pairs of 6.784 um, every placement sees the same crossings, in
the north row (R0) and in the mirrored south row (MX) alike. Over the
171.72 um of a tile lie 26 VDD straps at x = 1.680 + 6.784 k and 25 VSS
straps at x = 5.072 + 6.784 k, in the coordinates of the tile. With 24 M6
straps of each net this gives 624 VDD and 600 VSS feed points. The M6
between two crossings belongs to the tile and counts in its drop.

``make tile-feeds`` runs ``scripts/tile_feed_points.py`` on the routed tile
and the floorplan numbers and writes the points to
``signoff/lra_tile_feeds.toml``. The tile's sign-off takes them as its power
sources, so its drop is measured from the crossings to its cells.
``make signoff`` fails if the committed file differs from a fresh one. You
must run ``make tile-feeds`` again after a change to the tile's grid, its
size or the M7 pitch.

The solves write the current of every segment (``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` of each run), from which ``make check-ir`` sums the
current at each crossing. Sign-off does not judge current density. In tile
t13 the highest crossing carries 132.46 uA on VDD and 154.88 uA on VSS,
4.19 and 4.71 times the mean of 31.62 and 32.88 uA. Both lie on the
southernmost M6 strap of the north band, over the boundary cell
(``u_boundary``), at (55.952, 40.034) and (52.560, 39.650) um in the tile.
In both rows that is about 40 um from the tile edge that faces the spine.
The 442 VDD and 425 VSS crossings of the north band carry 59.5% and 60.8%
of the tile's current.

Placement bound
~~~~~~~~~~~~~~~

Sign-off judges the top against 1.8% and the tile against 0.6% of 0.7 V at
peak, but the two figures do not simply add at a placement. The solve of
the top loads each tile evenly over its pins and reports one supply
terminal for each tile, near its middle, while the current of the tile
enters mostly at a few crossings over the Givens array (Design review,
R6). ``make check-ir`` therefore bounds the drop of each placement and rail
as::

    1.25 x (r x d_top + d_tile)

where d_top is the drop of the top at the supply terminal of the placement,
r the ratio of the tile's highest crossing current to the mean (4.19 on VDD,
4.71 on VSS), and d_tile the worst drop of the tile from its feed points
(Project checks, IR drop per placement). No crossing carries more than r
times the mean and static drop is linear in current, so r x d_top bounds
the top's share at any crossing. The worst cell of the tile need not lie at
the hottest crossing, so the sum bounds the drop whichever way the tile is
turned. Note that d_top is read at the terminal near the middle of the
tile, not at each crossing, and that the crossing currents are not applied
in the solve of the top, so the figure is a bound, not a solve. The check
judges it against 21 mV, and judges the standard cells and SRAMs of the top
against the same 21 mV with the drop of the top's solve times 1.25.

In the bound the top's share reaches 14.1 mV (2.0%) at peak, for
``u_tile_3`` on VDD, above its 1.8%. The tile's 2.04 mV (0.29%) on VDD and
2.34 mV (0.33%) on VSS leave room for it within the 2.4% at peak, and the
worst placement, ``u_tile_7`` on VSS, reads 20.27 mV (2.90%) at 1.25 times
peak.

.. list-table:: Terms of the bound at peak power
   :header-rows: 1

   * - Placement
     - d_top on VDD, mV
     - d_top on VSS, mV
   * - ``u_tile_0``
     - 3.28
     - 2.81
   * - ``u_tile_1``
     - 3.21
     - 2.47
   * - ``u_tile_2``
     - 3.25
     - 2.58
   * - ``u_tile_3``
     - 3.37
     - 2.94
   * - ``u_tile_4``
     - 3.27
     - 2.82
   * - ``u_tile_5``
     - 3.21
     - 2.49
   * - ``u_tile_6``
     - 3.22
     - 2.57
   * - ``u_tile_7``
     - 3.36
     - 2.95

These are the drops of top p29 at the supply terminal of each placement,
with r = 4.19 and d_tile = 2.04 mV on VDD and r = 4.71 and d_tile = 2.34 mV
on VSS (tile t13), both from ``make signoff`` of commit 1db925c. The east
column (``u_tile_3`` and ``u_tile_7``), next to the result banks, sees the
highest drop of the top on both rails. ``make check-ir`` prints the same
terms for each placement, with the place of the hottest crossing in the
die.

Peak load
~~~~~~~~~

Peak power is read with ``clk`` at 1.0 ns and ``hclk`` at 2.5 ns. The tile's
``workload`` run feeds 256 matrices without pause and gives a result every
144 cycles from cycle 198 to the end of the run at 36,929 ns (tile t13), so
the top's workload does not set the power of a tile. The SRAMs' fixed power
is ``macro_mw`` under ``[power]`` in the limits of the top, which sign-off
adds to the power of the views.

The testbenches see only the ports, so they do not show how often each bank
is accessed (Testbenches, Limits). What the benches do show is the matrix
interval of 19 cycles in the top's workload, 511 intervals in 9,709 cycles
after the first block (top p27), and the tile interval of 144 cycles (tile
t13). Dispatch hands the matrices to the tiles in turn (Top level, Order and
rates), so each tile receives one every 8 x 19 = 152 cycles and would be
busy for 144 cycles in 152 (95%). That is an argument from the two
intervals, not a measurement.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
     - Layers
   * - ``mat_*``
     - west
     - the mouth, y = 88.2 to 225.9 um, ``mat_ready`` at its south end
     - M4, M6
   * - ``res_*``
     - east
     - the mouth, y = 88.2 to 225.9 um, ``res_valid`` at its south end
     - M4, M6
   * - ``clk``
     - south
     - x = 45.9 um, under the west channel
     - M5
   * - ``hclk``
     - south
     - x = 417.1 um, under the middle channel of the south row
     - M5
   * - ``rst_n``
     - south
     - x = 416.1 um, beside ``hclk``
     - M5
   * - ``h*``, ``scan_*``, ``test_mode``
     - south
     - x = 377.1 to 457.1 um
     - M5

The core reset enters on the south edge because it reaches both
``mat_ready`` on the west edge and ``res_valid`` on the east edge within the
cycle, 500 ps after ``rst_n``. From the middle channel of the south row the
wire runs along the spine, about 500 um to ``mat_ready`` and 530 um to
``res_valid``, which is why both outputs sit at the south ends of their
mouths.

Clock
-----

``clk`` enters at the southwest corner, under the west channel, which
carries the trunk north into the spine. The trunk then runs east to the
spine's middle at x = 417.1 um and branches as an H-tree: to x = 233.9 and
600.2 um, then to the four tile centres at x = 142.3, 325.5, 508.6 and 691.8
um, and 69 um north and south to the clock pins of each pair of tiles. The
longest branch is about 870 um from the port, and the clock plan gives it
300 ps from the port to the tile pins. The trunk has an SLVT BUFx12f beside
the port, one where it turns into the spine and one about every 180 um after
that, then one at the root, at each branch and at each tile centre. After
detailed route on the tile's own views, on the 900 um die of run p12, the
tile pins see the port 316 to 318 ps later at SS with the late derate,
301 ps without it, within 2 ps of each other (run record "Top: routed on the
tile's own views"). On sign-off's extraction of run p18, also on the 900 um
die, the project's clock check reads 298.4 to 312.8 ps at SS without
derate, 12.8 ps over the clock plan's 300 ps, a miss that stands in the
pending list. There the trunk's rule asked for twice the least width, which
the layers' tables of widths lack, and the router kept the least width on
every wire of it. The trunk's rule now takes entries of those tables,
0.16 um on M6 and M7 (0.12 um on M4 and M5), and clock nets that reach no
register or macro route on M6 and M7. On the 855 um die, with the flow's
own parasitics, the tile pins then see the port 268.4 ps later at SS at
the latest (run p24; run records "Top: the clock trunk at a width that the
router keeps" and "Top: the tile of 52%, the wide trunk, and the clock of
the long buses"). That layout has not been through sign-off.

The top's own registers, clock gates and SRAM clock pins are not on the
trunk. The tree builder makes their tree from the port while the trunk is
held off it. At the tree's own depth, on the 900 um die of run p12, the
top's registers are clocked about 510 ps after the port, within about 15 ps
of the tiles' registers, which lie the tile's own insertion (about 190 ps
at SS) behind the tile pins. With the trunk on the port, the builder
balanced against the tiles' registers through it, but before global route
every clock wire is priced as M5 of the least width, which makes the trunk
look twice as slow as it is, and the builder then delayed the whole tree by
some 140 ps.

The tree builder does not balance gated branches against each other. A
hook after the tree (``CLOCK_EARLY_GATES``) moves chosen clock gates and
registers up the tree: the dispatch word's gate about 150 ps, so that the
word reaches the far tiles in time, and on the 855 um die the matrix
input's gates about 40 ps and its 20 ungated port registers one level,
which holds the port registers at both ends within 30 ps of their mean.
Hung straight on the higher net, fifteen of those registers loaded a
BUFx4f that already drove seven leaf buffers, and their clock pins saw
96 ps of slew at TT in p24's whole sign-off, against 60 ps. Registers moved
onto one net that see more than 50 ps of slew at SS in the flow's estimate
now get a buffer of their own at their centroid. Left as a BUFx12f on the
net that the registers had climbed to (p25), that buffer put them 30 to
50 ps after the other port registers in sign-off. Its cell (BUFx12f down to
BUFx2) and input net (that net or up to three above) are now chosen
together, as the pair that brings all 1,193 port registers nearest their
mean in the flow's estimate while the slew stays within bounds. In p26 both
buffers are BUFx12f one net higher, and sign-off's parasitics put the port
registers within 21.5 ps of their mean at SS. The fifteen registers of the
larger group lie up to 42 um apart, so the wire and not the cell sets their
slew (67 ps at SS in the estimate with any cell).

.. figure:: images/anemone_lra_routed.png
   :width: 100%

   The routed top, tiles as their abstracts: the SRAMs' wires fill the two
   channels, the dispatch and collect buses run along the spine's edges and
   drop to the tiles' ports, and sorted QR fills the west end.
