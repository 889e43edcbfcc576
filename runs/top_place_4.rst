Top: placement on the tile's planned size
=========================================

The tile flow now floorplans the tile at 208.44 x 104.22 um. The stand-in
views are made from the tile's own floorplan, pin and grid scripts on a
netlist with ports only, and the top's floorplan followed: the die grew to
1035 x 360 um (2.9:1), the tile pitch to 220.416 um (28 M7 pairs of
7.872 um, channels of 11.976 um), and the spine to 147.2 um. Sorted QR had
gained its clock gates and one-hot operand selects since the last run.

Two changes to the flow came with it. The scan inputs of the flip-flops,
the tiles' scan inputs and the scan outputs get ten core periods of setup
in the flow's constraints, as in shift mode, with hold at the same edge;
before, the hops from the scan ports to the segments far from them showed
up to 240 ps of negative slack at 1.0 GHz and drew repair. Since those pins
exist only after the scan swap, the step after the floorplan reads the
constraints again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, of them registers
     - 53,779, 10,501
   * - Cells placed, taps and repair buffers included
     - 94,727, of them SLVT 7,223 (7.6%)
   * - Worst setup slack at SS after placement
     - -124.2 ps, ``rst_n`` to ``res_valid``
   * - Worst register to register
     - -105.0 ps, ``u_sqrd.u_recip.stage[4].carry.rem[17]``
   * - Total negative slack
     - -17,357 ps; of the 200 worst clk endpoints, 103 are remainders of
       the reciprocal and the square root and 49 partial products of the
       complex multipliers, all in sorted QR, and 34 are scan enables
   * - After a trial repair of the placed database (not kept)
     - -53.0 ps, TNS -840 ps, ``u_sqrd.u_step_2.column[0].u_cmul.u_t1``
   * - Global route, usage of all layers
     - 12.5%
   * - Global route overflow after 30 rounds
     - 50 tracks on 50 edges, at the ports of ``u_tile_2``
   * - Fullest spine cut (x = 40 um, inside sorted QR)
     - 2,988 of 9,180 tracks (32.5%)
   * - Spine cuts where only the buses run
     - 8% to 22%

The worst paths are logic, not wire. The reciprocal's stage 4 to stage 5
runs through 25 cells, four of them full adders, with loads under 5 fF, and
the first stage of each complex multiplier runs from its operand select
(an AND with a fanout of 12) through two rows of full adders with 100 to
150 ps slews into the partial product register: 980 ps where 927 ps are
allowed. These are for the RTL; the slow FAx1 cells of the adder map also
weigh on them.

The reset paths to the stream outputs are long wires: from ``rst_n`` on the
south edge at x = 507 um to ``mat_ready`` on the west edge and ``res_valid``
on the east edge, about 600 um each. The trial repair brought them to
-2.3 ps and +48.3 ps, so the spread of the larger die now costs about a
quarter of the 500 ps that they have.

The early sign-off of the previous placement passed lock, placement,
exceptions and constrained; the floorplan check passed on this one, with 27
VDD and 26 VSS M7 straps over every tile.

Not checked: the clock tree, hold, the SRAMs' hold buffers.
