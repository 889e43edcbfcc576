Top: routed on the tile of t12, and the long wires to the far tiles
====================================================================

Runs p14 to p18 take the top from synthesis to GDS on the views of the
tile's run t12. Against p13 three things changed: the tile's phase checks
are armed by the first reset (an RTL change that leaves the netlists as
they were), the clock tree of both levels starts from the placement after
its timing repair (before, the flow's ``3_place.odb`` was the placement
before it), and the top's stages hash the tile's views by content. The
figures below are the router's own readings on its extraction at SS, with
the flow's constraints, where the scan data gets ten periods.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - Global route, after repair
     - Routed, before the repair
     - Routed, after the repair
   * - p14
     - as above
     - +9.5 / +15.0 ps
     - -154.1 ps
     - -64.4 / +8.7 ps, 367 ends
     - -32.8 / +9.8 ps, TNS -1,775 ps
   * - p15
     - p14's layout up to detailed route; the routed repair prices area at
       20% for 1% of the period, closes the ends within reach and takes
       more rounds
     - as p14
     - as p14
     - as p14
     - -32.5 / +9.6 ps, TNS -842 ps, 107 ends
   * - p16
     - p15, with the tree started from the placement before its repair,
       as in p13
     - +1.1 / +15.0 ps
     - -98.5 ps
     - -115.6 / +7.8 ps
     - -71.6 / +7.8 ps, TNS -685 ps; dropped

Every failing end lies at a matrix input of a far tile, nearly all of
``u_tile_7`` (south row, east end), a few of ``u_tile_3`` above it. The worst
path of p15 runs from ``u_dispatch.tile_data[158]``, launched at 528 ps
behind the dispatch's word gate and two levels of its tree, through 34
BUFx12f repeaters of 16 to 21 ps each to ``u_tile_7/in_data[158]``, 737 ps
in all, against the tile pin's clock at 268 ps of the next period and the
tile view's setup of -6 ps. The repeaters lie on the placement repair's
chains and on the repair's slew buffers that followed them.

The tile's view does not explain the change from p13, which closed these
paths at +31.4 ps after its routed repair: read alone, t12's matrix input
``in_data[158]`` reaches its register 10 ps sooner than t11's and its
register's clock comes 7 ps sooner, 3 ps in the top's favour. p16 tested the
other change, the start of the tree: from the placement before its repair
the paths came out 39 ps worse. The spread between p13, p15 and p16 is that
of one layout against another on the longest wires of the die, from the
dispatch in the spine to the far tiles, with a launch clock 260 ps behind
the tile pins.

The cause, then, is the launch clock and not the repair: the dispatch
word's registers lie 260 ps behind the tile pins, while their own inputs,
from the QR buffer's SRAMs, had 130 ps of setup and 67 ps of hold in hand
(p16).

p17: the dispatch word clocked early
------------------------------------

After the tree, the dispatch word's clock gate moves up the top's own tree,
one buffer at a time, to the net whose arrival comes nearest to 50 ps
before the builder's (``flow/anemone_lra/closure/cts_early.tcl``). It took
five nets and left the gate's clock at 421.0 ps instead of 464.4 ps, 43.4
ps sooner. The repair after the tree then met setup (+2.3 ps) and hold
(+15.0 ps with its margin), global route met setup after repair, and the
routed repair went from -67.8 ps to +9.0 ps of setup and +13.1 ps of hold,
with no failing end.

Sign-off of p17 (stopped after its slack, corners, electrical, grid, power,
gatesim and mutants items had passed or reported, to make room for p18)
read setup at SS in the function mode 6.4 ps short on eight paths from
``u_tile_4``'s result outputs into the collect unit, where the repair's own
extraction had read +9.0 ps, and 8.3 ps short on two scan outputs
(``u_tile_3/scan_out[1]`` to ``scan_out[7]``), which the flow's constraints
give the ten periods of a shift cycle and sign-off's function mode one.
Hold passed at every corner, with +12.9 ps at FF.

p18: the same layout, repaired for sign-off's reading
-----------------------------------------------------

p18 keeps p17 up to detailed route. Its routed repair keeps 20 ps of setup
in hand, for the 15 ps by which the two extractions differed, and times the
scan outputs of ``clk`` at one period (``flow/anemone_lra/closure/eco.sdc``).

