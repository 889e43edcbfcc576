Top: placement with the flow's repair after placement
=====================================================

The common flow now repairs timing after detailed placement, and the top
takes the same step. The flow's constraints also give the scan enables
(the flip-flops' SE, the clock gates' test enables and the tiles' scan
ports) the ten periods of the shift clock, as the scan data already had: in
the run before, the only five failing endpoints, -21.6 ps at worst, were
scan-enable pins of dispatch registers, and nothing of the function failed.
Sorted QR had changed again (53,614 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells placed, taps and repair buffers included
     - 86,296, of them SLVT 3,900 (4.5%)
   * - Worst setup slack at SS after placement and repair
     - -67.7 ps, ``rst_n`` to ``res_valid``
   * - Other failing endpoints
     - ``mat_ready`` from ``rst_n`` (-47.6), ``res_valid`` from the reset
       synchronizer (-43.1), the reciprocal's quotient in stage 5 of sorted
       QR (-28.0), a square's upper half (-10.5) and the square root's
       stage 5 (-10.3)
   * - Total negative slack
     - -167.5 ps
   * - ``hclk`` paths
     - +826 ps at worst
   * - Global route, usage of all layers
     - 14.8%
   * - Global route overflow after 30 rounds
     - 153 tracks on 153 edges, 0.1% of the die, worst at (588, 210) um,
       between the ports of ``u_tile_2`` and ``u_tile_3``
   * - Fullest spine cut (inside sorted QR)
     - 37.0% of 8,456 tracks

The two stream outputs are the top's own long paths. ``res_valid`` and
``mat_ready`` are gated with the core reset, which is the AND of ``rst_n``
and the reset synchronizer's second stage; both start at the middle of the
south edge and must reach the west and the east edge, about 560 um, within
the cycle (500 ps from ``rst_n``, 470 ps from the synchronizer). The paths
are runs of repeaters with the gate in between. A copy of the
synchronizer's second stage at each stream would take the synchronizer's
part off these paths; what is left from ``rst_n`` is a bare wire of
560 um, which the flow can repeat in about 400 ps.

Sorted QR's reciprocal, square root and squares are the remaining logic
paths, all within 30 ps after repair; the RTL engineers have them.

Between this run and the one before, with the same floorplan, the worst
slack moved by about 60 ps with the RTL and the repair's choices, so single
figures of a few tens of picoseconds are not yet stable.

Not checked: the clock tree, hold, the tile's real views.
