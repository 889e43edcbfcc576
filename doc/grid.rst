Power grid
==========

The top is fed from a checkerboard of VDD and VSS bumps over the whole die
and carries the supply down to the tiles, the SRAMs and its own cells
through straps on M9 to M5 and the cell rails on M2 and M1. M8 and M9 carry
power only. ``flow/anemone_lra/pdn.tcl`` builds the straps and
``bumps.tcl`` draws the bump landings; both take their positions from the
floorplan geometry, so the grid follows the tile's size.

Bumps
-----

The bumps lie on a 45 um array, 19 columns by 7 rows on the 855 x 315 um
die, with centres at x = 22.5 + 45 i and y = 22.5 + 45 j. A bump is VDD
where i + j is even and VSS where it is odd, which gives 67 VDD bumps and
66 VSS bumps. Each bump lands on four strips of M9, 2 um wide and 1.3 um
apart across the bump's 15 um, and the parts of the strips under the bumps
are the pins of the two nets. M9 may be no wider than 2 um (rule M9.W.5 of
the deck): the 15 um squares and 11.9 um straps of run p18 broke it
(run record "Top: the whole sign-off of p18 to its verdict").

Straps
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, um
     - Pattern
     - Over
   * - M9
     - north-south
     - 2.0
     - a group of four VDD straps, 1.3 um apart, from 9.5 um east of each
       bump column, and a group of four VSS straps ending 9.5 um west of
       it, each group 11.9 um wide (VDD from x = 32.0 + 45 i, VSS to
       x = 13.0 + 45 i)
     - whole die
   * - M8
     - east-west
     - 2.0
     - a VDD and a VSS strap every 7.5 um, six pairs a bump pitch, one pair
       astride the middle of each bump row
     - whole die
   * - M7
     - north-south
     - 0.544
     - a pair every 6.784 um, 27 pairs a tile pitch, on M7 tracks, VDD
       1.680 um east of each tile's west edge
     - whole die
   * - M6
     - east-west
     - 0.288
     - a pair every 5.4 um
     - spine, channels, SRAMs
   * - M5
     - north-south
     - 0.12
     - a pair every 3.392 um, half the M7 pitch
     - spine, channels, SRAMs
   * - M2, M1
     - east-west
     - 0.018
     - rails of the cell rows
     - spine, channels

In a checkerboard every bump column and row holds both nets, so no strap can
run under the bumps. The M9 straps run between the columns instead, 2 um
clear of the bumps, and each landing's strips reach sideways across the
group of its own net: a VDD landing to the east, a VSS landing to the west.
A column of bumps then feeds one VDD group and one VSS group, whichever net
each bump carries.

M8 is limited to 2 um in width, so it carries the current east and west in
many narrow straps. M5 and M6 are dense in the spine because sorted QR packs
its cells there at about half the core, and its current is the highest of
the top's own. The M7 pitch divides the tile pitch, so every tile
placement, mirrored or not, sees the same crossings with its M6 pins: 26 VDD
and 25 VSS straps over a tile of 171.72 um. The grid
leaves M5 and M6 off the tiles, which own M1 to M6.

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
     - spine and channels, and the tiles' M6 pins
     - 0.078
   * - M5 to M6, M2 to M5, M1 to M2
     - spine and channels
     - tool default
   * - M4 to M5
     - the SRAMs' M4 pins
     - tool default

The cut pitches keep the V6 and V8 arrays at the spacing that the rule deck
wants.

Feed points
-----------

The drop analysis feeds each net at twelve points on each of its bumps,
three 5 um apart on each of the four strips, on M9. The list for the sign-off configuration comes from the
floorplan geometry::

    TILE_LEF=... PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        tclsh flow/anemone_lra/geometry.tcl sources

The SRAMs count 5 mW for each 256x256 and 3 mW for each 256x128. Peak
power and the drop figures come with the routed top.
