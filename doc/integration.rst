Integration notes
=================

anemone-lra is delivered as one hard block, ``anemone_lra``, with the tile
``lra_tile`` hardened inside it. This chapter lists what you need to place
and connect the block in the chip. The ports and registers are specified in
the interface chapter.

Outline and pins
----------------

The die is about 855 x 315 um for a tile of 171.72 x 85.86 um, and the
floorplan chapter derives it again whenever the tile changes. The matrix
stream enters on the west edge and the result stream leaves on the east
edge, each within the height of the spine. AHB-Lite, scan, ``test_mode``,
``hclk``, ``hresetn`` and ``rst_n`` sit on the south edge near its middle,
and ``clk`` enters on the south edge next to the southwest corner.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 1.0 GHz; the block's own trunk runs from the pin to the tiles, so
       drive it from a point next to the pin
   * - ``hclk``
     - 400 MHz at most, with no phase relation to ``clk``
   * - ``rst_n``
     - asserted at any time; must stay low across at least one rising edge
       of ``clk``
   * - ``hresetn``
     - released in step with ``hclk``, as AHB-Lite requires

Timing at the ports
-------------------

The block is timed with the stream inputs arriving 450 ps and the stream
outputs required 500 ps after the mean clock arrival at the block's port
registers, and 1,100 ps each way on AHB-Lite. Every input is timed with a
``BUFx2_ASAP7_75t_L`` driver and every output with a 5 fF load. The path
from ``rst_n`` to ``mat_ready`` and ``res_valid`` is combinational, so that
both fall in the cycle that the reset is asserted; it is bounded to 1 ns.

Power
-----

The block expects VDD and VSS bumps in a checkerboard on a 45 um array over
its whole area, each landing on M9, and it carries only power on M8 and M9.
The grid chapter gives the straps and the feed points. Signals route on M1
to M7.

Test
----

Scan is full, with 17 chains: chains 0 to 15 on ``clk``, each through a
segment of the top's flip-flops and one tile chain, and chain 16 on ``hclk``.
Shift at 100 MHz with ``scan_en`` and ``test_mode`` high. ASAP7's scan
flip-flop has only an inverted output, so the chains invert at every stage,
and the scan shift check of the project accounts for it.

Hand-off views
--------------

Both levels passed their whole sign-off runs in run p26 (top) and t13
(tile), in ``make signoff`` of commit ff9a537, which also met every target
of the plan that sign-off does not measure. ``make handoff``
collects from the last sign-off runs, in ``build/handoff/``: each level's
GDS, netlist, SPEF for each corner and SDC for both modes, and the tile's
abstract LEF and a Liberty view for each corner.
