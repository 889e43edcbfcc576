Top: placement with sorted QR
=============================

The first placement with the real sorted QR (``lra_sqrd`` with its steps and
complex multipliers; the design description did not list the two sub-unit
files yet, so the run named them). The tile was still the stand-in of
126 x 63 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, of them registers
     - 62,799, 10,482 (sorted QR holds 7,667 of the registers)
   * - Cells placed, taps and repair buffers included
     - 86,312, of them SLVT 4,677 (5.4%)
   * - Worst setup slack at SS after placement
     - -61.8 ps, ``rst_n`` to ``res_valid``
   * - Worst slack of a register output
     - -8.1 ps, ``res_valid`` from ``u_res_out``
   * - Worst register to register
     - +3.3 ps, the square root of sorted QR (``u_isqrt.stage[3]``)
   * - Total negative slack
     - -1,317 ps; besides ``res_valid`` in both groups, 46 scan-enable pins
       in ``u_res_out`` and ``u_mat_in``
   * - Global route, usage of all layers
     - 22.4%
   * - Global route overflow after 30 rounds
     - 145 tracks on 145 edges, 0.1% of the die, worst at the ports of
       ``u_tile_2``
   * - Fullest spine cut (x = 140 um, inside sorted QR)
     - 964, 1,233, 776 nets on M2, M4, M6 = 2,973 of 5,878 (50.6%)
   * - Spine cuts east of sorted QR, where only the buses run
     - 19% to 35%

The placement runs no setup repair, so the paths from ``rst_n`` to the two
stream outputs were bare chains of BUFx2 with 110 to 155 ps slews. A trial
``repair_timing`` on the placed database (not kept) took the top to +3.9 ps
with no negative slack: both reset paths then met by about 100 ps, and the
worst paths were the reciprocal's remainder stages in sorted QR
(``u_recip.stage[3].carry.rem[17]``, +3.9 ps; ``stage[4]``, +8.3 ps). These
and the square root stages are the long paths to watch in the RTL.

The scan-enable pins in ``u_res_out`` sit at the east mouth, 350 um from
``scan_en``; the placement's buffer tree reaches them 700 ps after the port.
Their setup matters only at the shift clock, and the tree is built again
with the clock tree.

The spine is half full only inside sorted QR, where its own wiring crosses
the cut; the buses use a third of it. No two-beat transfer is needed.

Sorted QR makes the top 62,799 cells, against 19,000 planned and a ceiling
of 38,000 in the limits, and 7,667 of its registers. That is for the RTL to
settle.

The early sign-off of this DEF (lock, placement taps, exceptions,
constrained) passed. Its sdc check failed only on the stand-in tile, whose
single view needs a 10% derate; the tile's own views will have a view for
each corner.

Not checked: the clock tree, hold, and the tile's real size (the tile flow
now plans 208.44 x 104.22 um, which makes the die 1035 x 360 um).
