Tile flow bring-up (t01, t02)
=============================

Before the tile's RTL was complete, the flow ran on a stand-in of 6,000
cells with the tile's ports, a clock gate and eight pipelined products. It
went from synthesis through placement with scan swapped and stitched, and
the placed netlist was proved equal to its RTL in 37 s.

The first placement stopped in its own checks::

    [ERROR FLW-9121] check_setup found unconstrained endpoints or unclocked registers
      p2[7][9]$_DFF_P_/SE
      u_cg.u_icg/SE

After the scan swap every flip-flop has an SE pin on ``scan_en``, and the
clock gate's test enable is on ``test_mode``. Neither port had a delay in
the flow's constraints, which leave both free so that repair sees the shift
paths. The flow's SDC now gives both 500 ps from the mean clock arrival, and
the stand-in then placed and passed every check.

The six largest units were then synthesized alone at 1.0 ns to size the
tile (t02):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - Rotation cell (one of three)
     - 10,622
     - 1,393
   * - Boundary cell
     - 12,892
     - 1,751
   * - Size reduction
     - 11,356
     - 1,569
   * - Unload
     - 8,431
     - 1,073
   * - Register file
     - 7,923
     - 1,085
   * - Load
     - 6,580
     - 815

With three rotation cells that is 10,473 um2 and 79,000 cells, against the
plan's 4,100 um2 and 27,000 cells, so the die had to wait for the first
synthesis of the whole tile.
