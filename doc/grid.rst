Power grid
==========

The block is fed from a checkerboard of VDD and VSS bumps over the whole
die. Straps on M9 down to M5 and the cell rails carry the supply to the
top's standard cells and SRAMs, and the M7 straps cross the eight tiles,
which take their supply where M7 crosses their M6 power pins. The floorplan
chapter derives the grid (Floorplan, Power grid).

Bumps
-----

The bumps lie on a 45 um array of 19 columns and 7 rows, centred at
x = 22.5 + 45 i and y = 22.5 + 45 j on the 855 x 315 um die. A bump is VDD
where i + j is even and VSS where it is odd, 67 VDD and 66 VSS in all. Each
lands on four 2 um strips of M9, whose parts under the bumps are the pins
(268 shapes of VDD, 264 of VSS).

Straps
------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width, um
     - Pitch, um
     - Where
   * - Top
     - M9
     - north-south
     - 2.0
     - 45 for each group
     - groups of four straps 1.3 um apart between the bump columns, VDD
       east of each column and VSS west of it
   * - Top
     - M8
     - east-west
     - 2.0
     - 7.5 for each pair
     - whole die, one pair astride each bump row
   * - Top
     - M7
     - north-south
     - 0.544
     - 6.784 for each pair
     - whole die, tiles included, 27 pairs to the tile pitch of 183.168 um
   * - Top
     - M6
     - east-west
     - 0.288
     - 5.4 for each pair
     - spine, channels and SRAMs
   * - Top
     - M5
     - north-south
     - 0.12
     - 3.392 for each pair
     - spine, channels and SRAMs, joined to the SRAMs' M4 pins
   * - Top
     - M2, M1
     - east-west
     - 0.018
     - 0.27
     - cell rows of the spine and channels
   * - Tile
     - M6
     - east-west
     - 0.288
     - 5.4 for each pair in the port band, 2.7 over the Givens array
     - full width, 24 straps of each net, the tile's power pins
   * - Tile
     - M5
     - north-south
     - 0.12
     - 2.7 for each pair
     - whole tile
   * - Tile
     - M2, M1
     - east-west
     - 0.018
     - 0.27
     - cell rows

Tile feed points
----------------

Every placement, north row (R0) and mirrored south row (MX) alike, has the
same 624 VDD and 600 VSS crossings of the top's M7 with the tile's M6. About
60% of the current enters over the Givens array, and the highest crossing
carries 4.19 times the mean on VDD and 4.71 times on VSS (tile t13), about
40 um from the tile edge that faces the spine.

IR budget
---------

The static drop may be at most 3% of 0.7 V (21 mV) on each rail at 1.25
times peak power, which is 2.4% (16.8 mV) at peak because static drop is
linear in current. The specification shares it as 1.8% (12.6 mV) for the
top, bumps to tile pins, and 0.6% (4.2 mV) for the tile, feed points to
cells. Sign-off judges each level against its share at peak and reads
5.82 mV (0.83%) on VDD and 6.69 mV (0.96%) on VSS for the top (p29), and
2.04 mV (0.29%) and 2.34 mV (0.33%) for the tile (t13).

The top's solve spreads each tile's current evenly, so ``make check-ir``
bounds each placement as 1.25 times the sum of the top's drop there, raised
by the crossing ratio, and the tile's worst drop. In that bound the top's share
reaches 14.1 mV (2.0%) at peak for ``u_tile_3`` on VDD, above its 1.8%,
which the tile's low drop makes room for.

Peak power
----------

Peak power is the mean power of the routed netlist over the sustained
workload, which the specification takes with every tile busy and both banks
accessed each cycle. Sign-off reads it at TT (0.7 V, 25 C) in the function
mode on its own extraction, from activity simulated without cell delays, so
glitch power is not counted. The parts count as follows:

- The top's standard cells take the top testbench's ``workload`` run, 768
  matrices in three full blocks, averaged over its 19,934 ns (p29).
- Each tile counts with the 13.81 mW of its own workload, 256 matrices
  without pause (t13), whatever its busy share in the top's run.
- Each SRAM counts with what its typical-only Liberty view gives at the
  workload (2.82 to 2.87 mW) plus 5 mW for a 256x256 or 3 mW for a
  256x128, about 7.85 and 5.83 mW in all.

This is a conservative difference from the specification, which gives 5
and 3 mW as the SRAMs' whole power for IR. The six SRAMs count 43.04 mW
against 26 mW, 17.04 mW (9.7% of peak) more. No solve was run with the
specification's figures, so the top's drops read high by an unmeasured
amount.

The SRAM testbench measures the load in the top's ``workload`` run
(testbench guide, Busy shares). From the first matrix that a tile takes to
the last result that a tile hands on, 14,411 cycles, each of the eight tiles
holds a matrix in 13,986 cycles (97.1%), and the run fails below 90%. The
six SRAMs are enabled in 3.6% to 5.3% of those cycles, since each matrix
takes one word of a QR bank and of a result bank, written once and read
once. Their power therefore rests on the specification's fixed figures, not
on their access rate. These shares come from the Verilator run of that
testbench at commit c637269.

Results
-------

Drops are at 1.25 times peak. For a part of the top a drop is the worst at
its supply terminals. Positions are lower left corners on the die, in um.
Top p29 and tile t13 come from ``make signoff`` of commit 1db925c, and the
bounds from ``make check-ir`` on their data.

.. list-table:: Peak power and static drop at 1.25 times peak
   :header-rows: 1
   :widths: 24 22 10 14 14 16

   * - Part
     - Position
     - Peak power, mW
     - VDD, mV
     - VSS, mV
     - Run
   * - ``u_tile_0``
     - north row, R0 at (56.448, 226.800)
     - 13.81
     - 19.75 (2.82%)
     - 19.47 (2.78%)
     - power t13; drop a bound of ``make check-ir`` on t13 and p29, an
       estimate
   * - ``u_tile_1``
     - north row, R0 at (239.616, 226.800)
     - 13.81
     - 19.37 (2.77%)
     - 17.48 (2.50%)
     - power t13; drop a bound of ``make check-ir`` on t13 and p29, an
       estimate
   * - ``u_tile_2``
     - north row, R0 at (422.784, 226.800)
     - 13.81
     - 19.57 (2.80%)
     - 18.09 (2.58%)
     - power t13; drop a bound of ``make check-ir`` on t13 and p29, an
       estimate
   * - ``u_tile_3``
     - north row, R0 at (605.952, 226.800)
     - 13.81
     - 20.18 (2.88%)
     - 20.22 (2.89%)
     - power t13; drop a bound of ``make check-ir`` on t13 and p29, an
       estimate
   * - ``u_tile_4``
     - south row, MX at (56.448, 2.160)
     - 13.81
     - 19.66 (2.81%)
     - 19.51 (2.79%)
     - power t13; drop a bound of ``make check-ir`` on t13 and p29, an
       estimate
   * - ``u_tile_5``
     - south row, MX at (239.616, 2.160)
     - 13.81
     - 19.36 (2.77%)
     - 17.58 (2.51%)
     - power t13; drop a bound of ``make check-ir`` on t13 and p29, an
       estimate
   * - ``u_tile_6``
     - south row, MX at (422.784, 2.160)
     - 13.81
     - 19.44 (2.78%)
     - 18.04 (2.58%)
     - power t13; drop a bound of ``make check-ir`` on t13 and p29, an
       estimate
   * - ``u_tile_7``
     - south row, MX at (605.952, 2.160)
     - 13.81
     - 20.13 (2.88%)
     - 20.27 (2.90%)
     - power t13; drop a bound of ``make check-ir`` on t13 and p29, an
       estimate
   * - Standard cells of the top
     - spine and channels
     - 22.24
     - 6.01 (0.86%)
     - 6.79 (0.97%)
     - p29, drop an estimate
   * - ``u_qr_buffer.u_bank_0.u_ram`` (256x256)
     - west end, MY at (2.160, 2.160)
     - 7.87
     - 7.27 (1.04%)
     - 5.47 (0.78%)
     - p29, estimate
   * - ``u_qr_buffer.u_bank_1.u_ram`` (256x256)
     - west end, R180 at (2.160, 227.880)
     - 7.84
     - 7.23 (1.03%)
     - 5.37 (0.77%)
     - p29, estimate
   * - ``u_result_buffer.u_bank_0_low.u_ram`` (256x256)
     - east end, R0 at (819.572, 2.160)
     - 7.84
     - 6.13 (0.88%)
     - 8.36 (1.19%)
     - p29, estimate
   * - ``u_result_buffer.u_bank_0_high.u_ram`` (256x128)
     - east end, R0 at (798.532, 2.160)
     - 5.83
     - 5.70 (0.81%)
     - 6.43 (0.92%)
     - p29, estimate
   * - ``u_result_buffer.u_bank_1_low.u_ram`` (256x256)
     - east end, MX at (819.572, 227.880)
     - 7.83
     - 6.08 (0.87%)
     - 8.18 (1.17%)
     - p29, estimate
   * - ``u_result_buffer.u_bank_1_high.u_ram`` (256x128)
     - east end, MX at (798.532, 227.880)
     - 5.82
     - 5.62 (0.80%)
     - 6.33 (0.90%)
     - p29, estimate
   * - Whole block
     - die
     - 175.76
     - 20.18 (2.88%), ``u_tile_3``
     - 20.27 (2.90%), ``u_tile_7``
     - p29, estimate; drop the worst bound of ``make check-ir``

The 175.76 mW are the eight tiles (110.48 mW), the six SRAMs (43.04 mW) and
the top's standard cells (22.24 mW, of which 4.19 mW are clock, 6.69 mW
sequential and 11.36 mW combinational). They draw 251 mA at 0.7 V.

Estimates and what was not analysed
-----------------------------------

The SRAMs' power, the total and every drop of p29 rest on the typical-only
SRAM views, since the SRAMs' current shares the grid, and are estimates, as
sign-off's power check notes. The tile placements are in addition bounds,
not solves. Only the tile's own figures are free of the SRAMs.

Nothing on this page covers the following:

- Dynamic drop, at clock edges or on a change of load, and the effect of
  the decap cells.
- Electromigration. The largest branch currents are 2.69 mA (VDD) and
  3.64 mA (VSS) in p29, 92.6 and 95.8 uA in t13, against no limit.
- The resistance of the bumps, the package and the board, since every
  drop is taken from the M9 pins as ideal supplies.
- Power at SS and FF.
- A solve of the top with the tile's crossing currents applied.
