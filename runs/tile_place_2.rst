Fences and flavors on the second tile (t04)
===========================================

The RTL of 36ceb5b synthesized to 45,386 cells and 6,362 um2 (6,811
registers), and synthesis expected the clock to be met with 3 ps to spare.
The die was sized again (174.96 x 87.48 um). The first placement with
fences around the Givens cells missed by 166 ps, far more than synthesis had
foretold::

    u_phase.u_givens.u_cell2 ... u_mul.p[44] -> u_phase.added[4]    -166.2
    u_unload.u_mul.part_low[9] -> u_unload.u_mul.p[44]               -185.1 (no fences)

The second path is a 46-bit carry chain of FAx1 cells that synthesis had
built in LVT. In the placed layout it was RVT, at 55 to 60 ps a bit. Synthesis
writes LVT only, and the floorplan kept it so, but timing-driven global
placement resized 31,000 cells into RVT, and later the repair step after
placement did the same to 26,000 cells: neither applies the dont-use list of
synthesis to RVT, which the flow reads only for the RTL's clock gate. With
RVT barred in every step the layout changed as below.

.. list-table::
   :header-rows: 1

   * - Run
     - Fences
     - RVT
     - Repair after placement
     - WNS (ps)
     - TNS (ps)
   * - t04a
     - all four cells
     - free
     - no
     - -166.2
     - -61,341
   * - t04b
     - none
     - free
     - no
     - -185.1
     - -31,358
   * - t04c
     - none
     - barred
     - no
     - +14.7
     - 0
   * - t04d
     - all four cells
     - barred
     - no
     - -60.0
     - -2,004
   * - t04e
     - boundary cell and rotation cell 3
     - barred
     - no
     - -50.5
     - -674
   * - t04f
     - all four cells
     - barred
     - yes
     - +49.7
     - 0

Without fences (t04c) the array came out west to east this time, but
rotation cell 3 sank to the middle of the tile (median y 39 um of 85),
and on the first netlist (t03) the array had come out east to west. Fences
on the two end cells alone let rotation cell 1 fall into the port band. The
fences cost about 75 ps before repair, on the write-back from rotation cell
2 to the register file and the phase engine's sums, which now cross the
middle of the tile. The repair step after placement recovers it (t04f, with
16 um2 more area), so the fences and that step stay in the flow.
