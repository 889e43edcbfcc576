Top: balanced channels and scan budgets
=======================================

Two changes after the first placement. The spare width of the die went to
the east channel alone (20.1 um west, 25.8 um east), and with the tile that
the tile flow now plans (208.44 x 104.22 um) it would have been 36.8 um
against 53.3 um. The two channels now share it. The scan ports had the
streams' budgets (450 and 500 ps) at 1.0 GHz, which the chains do not need,
since they carry data only at the shift clock; a first placement with the
new channels missed by 2.6 ps on ``scan_out[6]``, the output of the north
tile farthest from the scan pins. The scan ports now have 200 ps each way.

Sorted QR was still the one-register stand-in.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This one
   * - West and east channel (um)
     - 20.08, 25.76
     - 22.96, 22.88
   * - Cells after synthesis
     - 10,144
     - 10,242
   * - Worst setup slack at SS after placement
     - +40.8 ps
     - +17.2 ps (``res_valid``, from its register)
   * - Worst slack of a register path
     - 
     - +18.0 ps (a scan input of the sorted QR stand-in)
   * - Dispatch bus to the far tile
     - 
     - +73.5 ps (``u_tile_2/in_data[200]``)
   * - Global route overflow
     - 75 tracks on 74 edges
     - 40 tracks on 40 edges
   * - Fullest spine cut
     - 34.1%
     - 34.0%

The RTL changed between the two runs (the counters of the status unit lost
their 91 ps miss), so the slack figures are not a comparison of the
floorplans. The floorplan check passed.

Not checked: the clock tree, hold, and sorted QR.
