First placement of the tile (t03)
=================================

The first complete tile (RTL of 9591caf) synthesized to 70,718 cells and
9,464 um2, with 8,282 registers. The die was sized from it (208.44 x
104.22 um) and the tile placed at 49% before any timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances after placement, taps included
     - 77,702 (limit 54,000)
   * - Cell area
     - 10,409 um2
   * - WNS / TNS at SS, function mode, ideal clocks
     - -94.3 ps / -8,464 ps
   * - SLVT share
     - 14%

The worst paths, for the RTL:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
   * - ``u_phase.cycle[2]``
     - ``u_phase.u_givens.u_boundary.u_mul_pq.part_low[25]``
     - -94.3
   * - ``u_load.u_recip.stage[4].carry.rem[0]``
     - ``u_load.u_recip.stage[5].carry.rem[13]``
     - -90.6
   * - ``u_load.u_mul_im.part_low[9]``
     - ``u_load.u_mul_im.p[31]``
     - -64.1
   * - ``u_phase.cycle[3]``
     - ``u_phase.u_size_reduce.t_lane[1].u_cmul_t.u_re_im.part_high[15]``
     - -55.4

The first path decodes the phase counter (a buffer of fanout 24 at 107 ps)
and selects the operands of a multiplier in the same cycle as its partial
products, about 480 ps before the multiplier starts.

The equivalence check of the placed netlist first ended without an answer
after 11 minutes, and after 20 with the reset named: the checker found no
relation between the registers (the excerpt is in the tools chapter, section
Log excerpts). The reference showed x where the RTL reads past the end of an array
(``lra_tile_load.v`` on ``upper_re`` and ``upper_im``, ``lra_tile_unload.v``
on ``u``). Held to every value of such an x, the netlist can't match. With
the x taken as any value, the placed netlist was proved equal to the RTL in
61 s, and the check now does so whenever the reference has an x, and lists
the places.
