Top: clock trunk, global and detailed route
============================================

The placed top went through the new stages with the stand-in tile views:
the trunk and H-tree of the clock plan to the eight tile pins, the tree
builder's tree for the top's own sinks, repair at the slow and the fast
corner on the propagated clocks, global route with repair, detailed route,
fill and GDS. Every stage took under five minutes on 6 threads. Two runs
decided the scheme, p08 and p09.

Stand-in tile with an insertion
-------------------------------

The stand-in view had put the tile's registers at its clock pin. Balanced
against it, the top's registers would sit on the tile pins, and the
collect bus would have needed hold buffers on every bit that the real tile,
whose outputs change about 250 ps after its pin, will not need. The
stand-in now gives the tile 200 ps of insertion at SS (170 ps at the
earliest) in clock-tree path arcs, which the tree builder balances
against, and its outputs change 260 ps after the pin. Synthesis and
placement were run again on it (p08: +30.6 ps after repair).

Trunk
-----

``flow/anemone_lra/closure/cts_pre.tcl`` builds the trunk before the tree
builder runs: SLVT BUFx12f beside the port, at the turn into the spine and
about every 180 um to the root, then two branches and four taps, each tap
driving a north and a south tile pin. Its nets have a non-default rule and
are left alone by the builder and by repair.

In p08 the trunk hung on the port with the top's own sinks, and the
builder balanced these against the tiles' registers behind the trunk. It
put them some 140 ps later than the timer then put the tiles' registers
(pins at 312 ps plus the 200 ps of insertion):

.. code-block:: text

   640 ps:  6231 registers
   660 ps:  4094 registers
   u_tile_3/clk 312 ps

and repair after the tree ended at -78.8 ps. Before global route every
clock wire is priced as M5 of the least width, which makes each 180 um
step of the trunk 102 ps; after global route the same step is 41 ps. In
p09 the trunk is held off the port while the builder runs and joined to it
again before repair (``cts_post.tcl``). The top's tree then came out at
527 to 549 ps in the builder's own count.

Also fixed between the runs:

- ``scan_en`` into the ``hclk`` flip-flops' SE pins fell under the bound of
  1,000 ps on crossings, counted from the core clock's mean arrival after
  the tree (-78.8 ps). The flow's constraints now give those paths ten
  core periods, like the other shift paths.
- The input register's word gates opened on ``mat_valid``, which arrives
  450 ps after the mean clock while the gates are clocked about 220 ps
  ahead of their registers (-82 ps at the gate's enable). They now open
  whenever a slot could take a word, and only a word taken with
  ``mat_valid`` is marked valid. The bench and the reset check pass.

A trial that gave the tile pins an ideal latency of -200 ps in the flow's
constraints before the tree was dropped: the flow writes the constraints in
force after placement and reads them at the clock tree, so the latency
stayed on the pins behind the tree and repair failed by 549 ps.

Results of p09
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - Placement, after repair
     - +38.1 ps
     - met
     -
   * - Clock tree, after repair (both corners)
     - +0.2 ps
     - +15.0 ps (the margin)
     - 12,035 hold buffers
   * - Global route, after repair (both corners)
     - +3.6 ps; -19.4 ps at SS alone, dispatch to ``u_tile_7``
     - met
     - first route 16 tracks over; after repair 200 edges over the adjusted
       capacity by one track each, all with free tracks; 7,676 more hold
       buffers
   * - Detailed route
     -
     -
     - no violation, no antenna violation
   * - Extracted, after fill
     - -21.2 ps, TNS -55.8 ps, 4 endpoints
     - -19.7 ps at SS, -7.8 ps at FF, 4 and 3 endpoints
     - FF setup +278 ps, ``hclk`` paths +624 ps

All failing endpoints are registers of sorted QR's reciprocal. Setup fails
from ``stage[0]`` to ``stage[1]``, launched at 530 ps and captured at
448 ps after the common path's credit, of which about 30 ps are the 5%
derate on branches that part 178 ps from the port. Hold fails on scan
inputs of the same registers.

.. list-table:: Clock arrival at SS, extracted, late derate
   :header-rows: 1

   * - Sinks
     - Arrival
   * - Tile clock pins
     - 303 to 306 ps (267 to 269 ps early)
   * - Tile registers, with the stand-in's insertion
     - 503 to 506 ps
   * - The top's registers (10,332)
     - 477 to 545 ps, median 532 ps
   * - SRAM clock pins
     - 499 to 542 ps
   * - Stream registers, west and east
     - 521 to 524 ps, 488 to 499 ps
   * - ``hclk`` registers
     - about 120 ps

Cells: 137,328 placed instances without fill and taps, of which about
19,700 are hold buffers and 20,805 (15.1%) SLVT. Utilization 55%.

The trunk's non-default rule asks for twice the least width, which no
entry of ASAP7's width tables gives on M4 to M7, so the router wrote
1,895 um of it at the least width. The tile pins still came within
300 ps at SS without the derate (289 ps). The flow's own drop analysis
in the final report read 4.4% on VDD and 4.9% on VSS from its default
sources and power, which is not the sign-off's figure.

Two later runs changed one thing each and were dropped:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - p10
     - the trunk's rule with double spacing only
     - before global route the tile pins read 591 ps instead of 362 ps,
       repair after the tree worked against that clock, and the routed
       top missed by 166 ps on the dispatch bus into ``u_tile_3`` and
       ``u_tile_7``
   * - p11
     - a setup margin of 25 ps for the repair on the global routes
     - -33.0 ps and 21 endpoints after routing, against -21.2 ps and 4; hold
       -7.7 ps at SS and -1.3 ps at FF

The worst path of p11 shows what the hold repair costs on the collect bus:
a result bit from ``u_tile_0`` crosses the die in 13 buffers to the
grant's AND-OR and then passes 8 hold buffers (190 ps) that the nearer
tiles' paths needed after the OR. The top's registers are clocked about
30 ps after the stand-in tile's registers, and the stand-in's outputs
change at 260 ps at every corner and on every path, so the short paths of
the collect bus need hold buffers that the real tile's views may not ask
for.

Not checked: sign-off (no whole run), the real tile views, the scan chains
after the hold buffers, and equivalence of the routed netlist.
