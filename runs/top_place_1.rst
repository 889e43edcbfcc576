Top: first placement on the new floorplan
=========================================

The top was synthesized with the tile as a macro (the stand-in views of
126 x 63 um) and placed on the 675 x 225 um floorplan at 1.0 GHz, with the
scan flip-flops swapped after the floorplan and the chains stitched after
the first global placement. ``rtl/lra_sqrd.v`` did not exist yet, so sorted
QR was a one-register stand-in of 255 bits; its share of the spine is
missing from every figure below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, of them registers
     - 10,144, 3,053
   * - Worst setup slack at SS after placement
     - +40.8 ps (path from ``rst_n`` to ``mat_ready``)
   * - Total negative slack
     - 0
   * - Global route, usage of all layers
     - 16.6%
   * - Global route overflow after 30 rounds
     - 75 tracks on 74 gcell edges, at the ports of the north tiles
   * - Fullest spine cut (x = 340 um), nets on M2, M4, M6
     - 743, 762, 499 = 2,004 of 5,878 tracks (34.1%)

The first placement missed by 112.7 ps. Every one of the 200 worst
endpoints of clk was a scan-enable pin, because the flow's SDC gave
``scan_en`` 500 ps before its tree, and the path from ``rst_n`` on the west
edge to ``res_valid`` on the east edge missed its 500 ps by 69.6 ps. The
scan enable's setup matters only at the shift clock, so its flow budget went
to 200 ps, and ``rst_n`` moved to the south edge between the two outputs
that it gates. Both paths then met.

Three steps of the flow stopped before that and were mended:

- The common scan swap counts the SRAMs and tiles as flip-flops without a
  scan twin (FLW-9105). A copy that skips block masters was used; the
  common script needs that change.
- The flow's check_setup counted the reset synchronizer's first stage as
  unconstrained, since only ``rst_n`` reaches it and ``rst_n`` has only a
  maximum delay. The flow SDC gives it a zero input delay.
- check_power_grid found no terminal on VDD. The bump squares are now pins
  of VDD and VSS.

The spine stays below 35% of its east-west tracks, so the buses need no
second beat. The figure must be taken again with sorted QR in place.

Not checked: timing after the clock tree, hold, and sorted QR's own paths.

The top's floorplan check (``make DESIGN=anemone_lra
anemone_lra-check-floorplan``) passed on this placement. On a copy of its DEF
with QR bank 0 turned R90 and ``u_tile_5`` moved 1 um east it failed, as it
must::

    FAIL: SRAM u_qr_buffer.u_bank_0.u_ram is turned R90
    FAIL: tiles u_tile_5 see other M7 crossings than u_tile_0
    floorplan check: 2 failures
