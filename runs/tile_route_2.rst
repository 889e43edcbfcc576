Tile clock slew and supply drop (t09 to t11)
============================================

Run t08 failed sign-off on the clock slew at TT and on the static drop of
both rails. Each of the next three runs changed one thing from what the
reports showed, on the same RTL (604bd8d) and floorplan.

t09 took the leaves of the clock tree to at most 24 sinks within 20 um and
halved the pitch of the M6 pairs over the port band, to 5.4 um. The slew fell
from 95.5 to 65.1 ps, still over the limit of 60, now at x4 leaf buffers in
the Givens array, and VDD passed, but VSS still dropped 0.64%:

.. code-block:: text

   fail drop/VSS: 0.63743 % (at most 0.6), 4.46 mV at clkbuf_2_2__f__03779_ (89.91, 39.42)

The voltage map showed a single row at 39.42 um reading 4.5 mV where its
neighbours read under 1.5 mV: the tree's second-level buffers (x12 and x16)
and several leaf buffers sit side by side there, in the middle of the tile,
and their current runs along the 18 nm rails to M5 straps 5.4 um apart. The
vias on that row were all present. t10 put the M5 straps 2.7 um apart, which
halves the rail length to the nearest strap; the flow's own drop estimate
fell from 4.4% to 2.0% at its vectorless power. t11 then dropped the x4
buffers from the tree, so that every leaf is x8 or larger, and aims the slew
at 45 ps at SS.

The tile's sign-off now feeds each rail at the crossings of the top's M7
straps with the tile's M6 pins (650 VDD and 625 VSS points), as the top's
grid meets the tile, instead of over the whole M6 pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - t08
     - t11
   * - Clock slew at TT, worst register
     - 95.5 ps
     - 54.4 ps
   * - Clock latency at SS, skew
     - 173 ps, 35 ps
     - 184 ps, 27 ps
   * - Static drop, worst rail
     - 0.70% (whole M6 pins)
     - 0.31% (M7 crossings)
   * - Setup slack at SS
     - +31.9 ps
     - +50.4 ps
   * - Hold slack at FF
     - +9.4 ps
     - +12.0 ps
   * - Placed instances, fill aside
     - 52,470
     - 52,275
   * - Utilization
     - 50.3%
     - 50.3%

The whole sign-off of t11 (commit b29801a) passed every check but record,
which wants its first row in ``runs/signoff.csv``; that row is written by a
run with ``--record`` once the tile is final. Coverage read 100% of lines and
99.7% of branches with the bench as it now stands, and mutants 29 of 30 and
18 of 20.
