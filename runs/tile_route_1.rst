First routed tile and its first whole sign-off (t08)
====================================================

The placed tile of t07 (RTL 604bd8d) went through the new stages: a clock
tree of SLVT buffers with a 30 ps skew bound, repair at the slow and the fast
corner together on the propagated tree with the constraints read again,
global route with repair, detailed route, fill, GDS and a timing view for each
corner. Every stage took under a minute on 8 threads. The whole sign-off then
ran on 6 threads in 40 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock tree
     - 6,708 sinks, 284 buffers, depth 5 to 7, latency 173 to 220 ps
   * - Hold buffers after the tree
     - 5,147, most on scan inputs (SI) between neighbouring flops
   * - Global route
     - no overflow, 26.9% of the tracks used
   * - Detailed route
     - no marker after 6 rounds
   * - Placed instances, fill aside
     - 52,470
   * - Utilization
     - 50.3% of the core
   * - Setup slack at SS, func
     - +31.9 ps
   * - Hold slack at FF
     - +9.4 ps
   * - Clock latency at SS, skew
     - 173 ps, 35 ps
   * - Power with the workload at TT
     - 13.5 mW

Sign-off's verdict was FAIL on three checks:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 95.521 ps (at most 60), ...multiplier[0].a_j[26]$_DFF_P_/CLK; 664 of 6708 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.626 % (at most 0.6), 4.38 mV at clkbuf_leaf_34__03779_ (58.536, 39.15)
           fail drop/VSS: 0.69829 % (at most 0.6), 4.89 mV at clkbuf_leaf_33__03779_ (57.888, 39.42)
   ERROR record       runs/signoff.csv has no row for lra_tile

The tree builder filled leaves with up to 63 sinks, which gave the slow clock
edges. The next run limits a leaf to 24 sinks within 20 um and aims at 60 ps
of slew at SS.

The drop peaks at two leaf buffers in the port band, where the M6 straps
were a pair every 10.8 um. The next run halves that pitch. The record row
is written once the tile passes.

Every other check passed, among them equivalence with the RTL, gate-level
simulation of all six bench runs, the router's and the deck's DRC, the trace
of the GDS, crossings, coverage (98.3% of lines, 97.0% of branches) and
mutants (26 of 30 and 18 of 20, six survivors).
