Top: stream outputs gated by the reset port
===========================================

In run p06, ``res_valid`` and ``mat_ready`` were gated with the core
reset, the AND of ``rst_n`` and the reset synchronizer's second stage. The
gate hung on the reset's tree to every register, and its far end had to
reach the west and east edges within 500 ps of ``rst_n``. That run's -67.7 ps
was read on the placement before repair. The report target read
``3_place.odb``, which the flow copies from detailed placement, not from
the repair step after it. p06's own repair ended at +13.1 ps by its own
count. The report target now reads the repaired database, and the table
gives both figures.

Changes
-------

The outputs are gated by the ``rst_n`` port itself (``port_rst_n`` of
``lra_mat_in`` and ``lra_res_out``). Every register behind them is cleared
until the synchronizer releases the reset, so the port alone drops them in
the cycle of assertion. The synchronizer is off these paths. The bench and
the four-state reset check pass on RTL and netlist.

``mat_ready`` and ``res_valid`` are fixed at the south ends of their mouths
(y = 88.14 um), and ``rst_n`` is fixed at x = 438.59 um beside ``hclk``. The
way from the pin through the middle channel of the south row and along the
spine is then about 530 um to ``mat_ready`` and 550 um to ``res_valid``.

The counters' clock gate now opens on the registered increments instead of
a register of the events (``any_step``). That register gathered the matrix
and result handshakes from both ends of the die. In one trial of this run
it missed by 52 ps before repair, from ``res_ready``. A random comparison
of the old and new unit over two million cycles matched, and it caught a
gate that left out the pending carry.

The common scan swap refused the SRAMs and tiles as flip-flops without a
scan twin. Earlier top runs had used a copy outside the repository that
skips macros. That copy is now ``flow/anemone_lra/scan_swap.tcl``.

Tried and dropped: a reciprocal for sorted QR that takes the first two
steps of each stage side by side (4r - d and 4r - 3d), equal to
``lra_recip`` on all 2**18 inputs. Alone at a clock of 650 ps, synthesis
reached 794 ps with it against 759 ps with ``lra_recip``, so the
reciprocal stays. After repair its stages have 46 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - p06
     - p07
   * - Worst setup slack at SS, before repair
     - -67.7 ps, ``rst_n`` to ``res_valid``
     - +3.7 ps, square root stage 2
   * - Worst setup slack at SS, after repair
     - +13.1 ps (the repair's count)
     - +37.3 ps, a multiplier of sorted QR's step 0
   * - ``rst_n`` to ``res_valid``, before and after repair
     - -67.7 ps, not read
     - +92.5 ps, +113.1 ps
   * - ``rst_n`` to ``mat_ready``, before and after repair
     - -47.6 ps, not read
     - +42.6 ps, +93.5 ps
   * - Reset synchronizer to ``res_valid``
     - -43.1 ps before repair
     - no longer a path
   * - Reciprocal's quotient, stage 5, before repair
     - -28.0 ps
     - +26.2 ps (stage 4)
   * - Total negative slack, after repair
     - 0
     - 0
   * - ``hclk`` paths
     - +826 ps
     - +771 ps
   * - Hold at SS, ideal clocks
     - not read
     - +10.6 ps
   * - Cells synthesized, placed
     - 53,614, 86,296
     - 54,548, 88,359
   * - SLVT share of placed cells
     - 4.5%
     - 3.6%
   * - Global route overflow
     - 153 tracks on 153 edges
     - 192 tracks on 191 edges, worst at (563, 212) um
   * - Fullest spine cut
     - 37.0%
     - 36.5%

The path from ``rst_n`` to ``res_valid`` is now nine repeaters, the gate and
the output buffer (387 ps). The port's first buffer still drives the
reset's tree as well. The worst setup paths are inside sorted QR, all with
over 37 ps after repair.

Not checked: the clock tree, hold with real clocks, detailed routes, the
tile's real views.
