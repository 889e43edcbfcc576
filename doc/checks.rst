Project checks
==============

Sign-off judges each level of anemone-lra on its own, so a few requirements
of the specification are left to scripts of the project: the state of the
handshakes after reset, the scan chains in simulation, the SLVT share, the
tile's utilization, the clock tree across the tiles and the IR drop at each
tile placement. Each script prints its progress, one ``FIGURE key value``
line for each figure it measures, a ``FAIL`` line for each miss, and ends
with ``N passed, N failed``. It exits non-zero on a miss, and also when it
cannot run, for example when an input file or a tool is missing.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Measures
     - Target
   * - ``check-reset-x``
     - ``check_reset_x.py``
     - control outputs that are X after reset, in the RTL and the
       synthesized netlist
     - none
   * - ``check-scan-shift``
     - ``check_scan_shift.py``
     - every chain of the stitched netlist in shift mode
     - the pattern appears after exactly the chain's length
   * - ``check-slvt``
     - ``check_slvt_share.tcl``
     - share of SLVT cells
     - at most 25%
   * - ``check-utilization``
     - ``check_utilization.tcl``
     - cells, taps and macros over the core area
     - 52% within 4 points
   * - ``check-clock-tree``
     - ``check_clock_tree.tcl``
     - clock insertion and skew at the registers of all eight tiles, flat
       across the levels
     - insertion at most 595 ps at SS with a 5% late derate, skew at most
       100 ps at SS and at FF
   * - ``check-ir``
     - ``check_ir_placements.py``
     - static drop of the top and the tile added for each tile placement,
       at 1.25 times peak power
     - at most 21 mV (3% of 0.7 V) on each rail

The scripts are in ``scripts/`` and the targets in ``scripts/checks.mk``,
which the root Makefile includes. The simulator and the timer that they use
are named in ``tools/checks.mk``.

Running the checks
------------------

You run a check from the project's root for one level at a time, chosen
with ``DESIGN`` as for the flow::

    make DESIGN=lra_tile check-reset-x check-scan-shift check-slvt check-utilization
    make DESIGN=anemone_lra check-reset-x check-scan-shift check-slvt

The reset check brings the level's synthesis up to date first, and the scan,
SLVT and utilization checks its placement. The clock tree and IR checks
read what sign-off writes after a whole run of each level, so you run them
once both levels are signed off::

    make check-clock-tree check-ir

Outputs of the simulations go to ``build/DESIGN/checks/``. The scripts keep
to four threads, which you can change with ``CHECK_THREADS``.

Reset
-----

The bench holds every input at a defined value (the ready inputs high, all
others low), applies both resets from the start, releases them, and later
pulses each reset alone for five cycles, about 400 core cycles in all. It
samples the control outputs on the falling edge of their clock from the
fourth edge of reset onwards.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
   * - ``anemone_lra``
     - ``mat_ready``, ``res_valid``, ``res_last`` (``clk``);
       ``hreadyout``, ``hresp`` (``hclk``)
   * - ``lra_tile``
     - ``in_ready``, ``out_valid``

A sample that is X fails. The RTL runs with the testbench's models of the
clock gate and the SRAMs. The netlist runs on the kit's cell models,
renamed for each threshold flavor, with 20 ps from clock to output on every
register so that registers behind a clock gate or buffer see their inputs as
hardware does. The top's netlist holds the tile as a black box, so the
tile's RTL fills it.

Scan shift
----------

The script traces each chain in the stitched netlist from ``scan_in`` to
``scan_out`` through scan flip-flops, buffers and inverters, and at the top
through the tile's own chains. A chain that forks, loops or ends elsewhere
fails. The bench then holds ``scan_en`` and ``test_mode`` high, drives both
clocks from one shift clock and shifts random words into all chains at once,
for the longest chain plus 64 cycles. Each chain must stay unknown for
exactly its traced length and then give back every bit shifted in. Every
scan flip-flop drives the next from QN, so a chain with an odd number of
inversions returns the pattern inverted, and the comparison follows the
trace.

The tile's chains are read from ``build/lra_tile/lra_tile.placed.v``, which
you can point elsewhere with ``TILE_SCAN_NETLIST``. Where a level has a
placed DEF but no netlist, the script writes one from the DEF.

SLVT share and utilization
--------------------------

Both read the latest layout of the level, which is sign-off's final DEF when
it exists and the placed DEF otherwise (set ``CHECKED_DEF`` to choose).

The SLVT share counts every standard cell with logic (gates, registers,
buffers, clock gates and ties) and leaves out taps, fillers and decaps,
because the flow inserts fillers of every flavor. A cell is SLVT when its
master ends in ``_SL``. Macros are not standard cells.

Utilization adds the area of cells, taps and macros and divides it by the
core area. Fillers and decaps are left out, since they only fill the room
that is left.

Clock tree
----------

The check reads every level's routed netlist and parasitics from sign-off
(``layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef`` under
``build/signoff/NAME/``), links the top with the tile's netlist in all eight
instances, reads the function mode's constraints and propagates the clocks.
Each corner is timed in a session of its own. It takes the rising clock
arrival from the ``clk`` port at the clock pin of every flip-flop under
``u_tile_*``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Derate
     - Limit
   * - ``clock_insertion_ss_ps``
     - SS
     - 1.05 late
     - 595 ps
   * - ``clock_skew_ss_ps``
     - SS
     - none
     - 100 ps
   * - ``clock_skew_ff_ps``
     - FF
     - none
     - 100 ps

Insertion is the latest arrival, and skew is the latest arrival less the
earliest across all registers of all tiles. ``clock_insertion_ff_ps`` is
printed without a limit. Before sign-off has both levels, you can time one
tile alone by setting ``CLOCK_TOP=lra_tile``, ``CLOCK_TOP_NETLIST``,
``CLOCK_TOP_SPEF_DIR``, an empty ``CLOCK_BLOCK_INSTANCES``,
``CLOCK_REGISTERS='*'`` and ``CLOCK_SDC`` for the tile's function mode.

IR drop per placement
---------------------

The check reads ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of both
levels' sign-off runs. For each of the eight tile instances it takes the
top's worst drop at the instance's supply terminals, adds the tile's worst
drop from its pins to any cell, and scales the sum by 1.25, since static
drop is linear in current and sign-off's runs are at peak power. The two
worst points need not lie together, so the sum is an upper bound for either
orientation of the tile. Drops on VDD are taken from the supply that the
solver's log states (0.7 V when it states none), and on VSS from zero.

.. list-table::
   :header-rows: 1

   * - Figure
     - Contents
   * - ``ir_vdd_u_tile_N_mv``, ``ir_vss_u_tile_N_mv``
     - drop at placement N, in mV at 1.25 times peak
   * - ``ir_placement_worst_mv``, ``ir_placement_worst_pct``
     - worst placement and rail, in mV and as a share of 0.7 V
