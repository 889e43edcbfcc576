Top: routed on the tile's own views
===================================

Run p12 takes the top from synthesis to GDS on the views that the tile's
flow wrote from its signed-off layout (t11): its abstract, a timing view
for SS and one for FF, and its GDS, which the merge now takes in. The
top's make settings use these views wherever they exist and the stand-in
otherwise. The settings of the stages are those of p09.

The real view's clock-tree arcs give 181 to 199 ps of insertion at SS and
114 to 123 ps at FF, close to the stand-in's 200 ps, but its outputs differ:
``out_valid`` follows ``rst_n`` through the tile in 185 ps, and changes 290
to 311 ps after the clock pin. With that, the collect unit's clock gate,
which opened on the tiles' valid flags, missed by 254 ps before repair and
92 ps after it, and repair gave up on the rest of the placement (sorted
QR's reciprocal stayed at -67 ps in LVT cells). The gate now opens
whenever the result buffer has space, as the input register's gates do
for ``mat_ready``; a result loaded without a valid tile is never marked
valid. The bench and the reset check pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - Placement, before and after repair
     - -224.4 ps, +12.3 ps
     - met
     - global route of the placement 176 tracks over
   * - Clock tree, after repair (both corners)
     - +3.0 ps
     - +7.7 ps
     -
   * - Global route, after repair (both corners)
     - -85.4 ps, 76 endpoints, ``u_tile_0/out_ready`` worst
     - +9.2 ps
     - first route 98 edges over the adjusted capacity; after repair 1,540
       edges over it, all with free tracks
   * - Detailed route
     -
     -
     - no violation, no antenna violation
   * - Extracted, after fill, one corner at a time
     - -51.6 ps, TNS -1,278 ps, 79 endpoints; FF +244 ps
     - +23.4 ps at SS, +4.5 ps at FF
     - ``hclk`` paths +562 ps

Of the 79 endpoints, 57 are bits of ``u_collect.wr_data`` and the rest
multipliers of sorted QR. The worst runs from ``u_tile_7``'s ``out_data``
across the spine in 13 buffers to the grant's AND-OR and then through 8
hold buffers (160 ps) after the OR, which the nearer tiles' paths need at
FF. The repair places them after the merge, where they slow every tile's
path.

.. list-table:: Clock arrival, extracted, late derate
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - Tile clock pins
     - 316 to 318 ps (277 to 279 ps early)
     - 235 to 237 ps
   * - Tile registers, by the view's insertion
     - about 500 to 515 ps
     - about 350 to 360 ps
   * - The top's registers (10,332)
     - 484 to 525 ps, median 509 ps
     - 328 to 354 ps, median 341 ps
   * - SRAM clock pins
     - 501 to 515 ps
     - 340 to 357 ps
   * - Stream registers, west and east
     - 489 to 508 ps, 488 to 499 ps
     - 331 to 343 ps, 335 to 344 ps

The top's registers and the tiles' registers now meet within about 15 ps
at both corners, and the stream registers lie within 13 ps of their mean.
The tile pins are 16 to 18 ps over the 300 ps of the clock plan with the
late derate and within it without (301 ps).

Cells: 57,052 synthesized, 138,389 placed without fill and taps, of which
18,797 are hold buffers and 27,922 (20.2%) SLVT. Utilization 55%.

The figures above read the flow's own parasitics of the final database.
The router's extraction of the same database, one corner at a time, reads
+11.0 ps of setup and -4.8 ps of hold at SS, so the two disagree by about
60 ps on the collect bus's long wires. Sign-off's own extraction decides.

A scratch run of the router's own repair on extracted parasitics, with
incremental global and detailed route, took the routed database from
+11.0 ps of setup and -10.7 ps of hold (its own extraction, both corners
loaded) to +31.4 ps and +9.5 ps with no routing violation; on p09's it went
from -11.8 and -59.2 ps to +5.4 and +12.8 ps. It is not part of the flow,
since the flow's scripts keep to OpenROAD's commands.

Not checked: sign-off, equivalence of the routed netlist, the scan chains
after the hold buffers.
