Top: whole sign-off of p17 and p18, and make signoff from a clean clone
=======================================================================

p17
---

The whole sign-off of p17 ran twice: in the working tree, stopped after its
slack item to make room for p18, and as part of ``make signoff NUM_CORES=8``
in a fresh clone of commit a7e36fb. The second read the same slack figures
to the picosecond, and the clone's tile sign-off printed the same figures
as t12's (setup 0.044143 ns, hold 0.013581 ns, cell area 7,366.9 um2, power
13.816 mW) and passed its record item, so the build repeats from a clean
checkout at a fixed thread count.

.. code-block:: text

   OPEN  slack        34 of 36 items passed
         fail setup/func/SS: -0.006394 ns (at least 0), u_tile_4/out_data[241] to
              u_collect.wr_data[241]$_DFF_P_/D; 8 of 24405 endpoints miss, by 0.01776 ns in all
         fail output_setup/func/SS: -0.008326 ns (at least 0), u_tile_3/scan_out[1] to
              scan_out[7]; 2 of 426 endpoints miss, by 0.01501 ns in all

(OPEN, since the pending row of p13's slack was still in place when the
runs started; the row has gone.) Every other item that reported passed:
lock, size, design, coverage, structure, bench, crossings, placement,
equivalence, gate-level runs (22 of 22), RTL, mutants, grid, parasitics,
electrical, macros, corners, power, exceptions, constrained, clocks and SDC.

The clean clone's top sign-off was then killed by the kernel for want of
memory (about 18 GB in the sign-off's own process), while the working
tree's sign-off of p18 ran beside it, after 3,506 s and before its routing,
DRC, IR, LVS and level items had reported. That ``make signoff`` then went
on to the project's checks, which ran on the clone's data (tile: scan
shift, SLVT, utilization, clock; top: scan shift, SLVT, clock tree and IR
per placement) and stopped the flat timing for want of the top's
``report.json``. It also judged the top's utilization against the tile's
target, which the target no longer does. Its make ended with exit 2.

The two misses were the repair's: its own extraction had read +9.0 ps on
the paths from the west tiles into the collect unit, 15 ps better than
sign-off's, and the flow's constraints give the scan outputs ten periods,
where sign-off's function mode gives them one.

p18
---

p18 is p17 up to detailed route, with the routed repair keeping 20 ps of
setup in hand and timing the scan outputs of ``clk`` at one period. The
repair went from -87.3 ps (the scan outputs now counted) to +28.7 ps of
setup and +13.1 ps of hold in two rounds. Its whole sign-off, in the
working tree with ``--record``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, SS
     - +13.2 ps
     - +28.4 ps
   * - func, TT
     - +189.5 ps
     - +19.5 ps
   * - func, FF
     - +270.5 ps
     - +12.9 ps
   * - shift, SS
     - +113.2 ps
     - +28.4 ps
   * - shift, TT
     - +223.0 ps
     - +19.5 ps
   * - shift, FF
     - +280.3 ps
     - +12.9 ps

Lock, size, design, coverage, structure, bench, crossings, placement,
equivalence, gate-level runs (22 of 22), RTL, electrical, parasitics, slack
(36 of 36), corners, power, grid, exceptions, constrained, clocks (16 of
16), SDC, macros, mutants, IR and LVS passed (``runs/excerpts/
anemone_lra_signoff.txt``). The DRC item had read 85 of its 576 windows,
five at a time, after 4,643 s, and the run was stopped there, since the
rest would not have ended within this session; the record item therefore
wrote nothing, and the routing item, which had been reading its windows
for an hour (``tile17-N``), and the level item had not reported either.

DRC, routing and levels were then started on their own on the same layout
(``--only``). Before its first window the DRC item spends about 20 minutes
on its own preparation and writes 576 windows of up to 20 MB; in the whole
run the first windows took about 15 minutes each and 90 were read in an
hour at five jobs, which puts the whole DRC at two to three hours even with
twelve jobs. That does not fit in what was left of this session, so the
DRC run was stopped, and the routing and level items were left running
alone; their outcome is below where it came in time. The top's DRC, routing
and level items, and with them its verdict and its record row, are **not
judged** for p18. A whole run of the top needs about four hours from its
start at twelve jobs or more, with no second sign-off beside it (two at once
ran out of memory, see p17).

The routing item, run alone with the level item (``--only routing,levels
-j 3``), re-checked the layout window by window, one at a time at about two
to three minutes each, and had read 23 windows after an hour when it was
stopped at the end of the session. Neither item reported, so both stay
not judged with the DRC.

The project's checks on the same data: clock insertion 520.9 ps at SS
with the late derate, skew across the tiles' registers 54.3, 43.8 and 38.7
ps, the port registers within 28.1 ps of their mean, the tile pins at up to
312.8 ps (a miss of the plan's 300 ps), flat timing met in both modes at
SS and FF on the register paths (worst setup +17.2 ps, worst hold +10.3
ps), IR per tile placement at most 0.95% at 1.25 times peak, SLVT 22.5%,
and all 17 chains shifting through (``doc/checks.rst``).
