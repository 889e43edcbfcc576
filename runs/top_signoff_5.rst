Top: port-register balance and SLVT share met in p26
====================================================

p25 passed the whole sign-off at both levels but missed two targets of the
plan that the project's checks measure: the port registers lay 49.0 ps (SS)
and 33.5 ps (TT) from their mean, against 30 ps, and 25.2% of the top's
standard cells were SLVT, against 25% (record "Top: whole sign-off of p24
and p25 in make signoff").

Port registers
--------------

Cause. The 19 port registers that the flow hangs on two buffers of their own
(against p24's clock slew) arrived 30 to 40 ps after the others in sign-off.
Each buffer, a BUFx12f, stayed on the net that its registers had climbed to,
so its own delay came on top of that net's arrival. One net higher read
69 ps earlier in the flow's estimate, a step too large for the old rule,
which aimed each group at its own registers' aim and not at the plan's
balance.

Fix (commit 0b1a38d). Each buffer now tries six cells (BUFx12f down to
BUFx2) on its registers' net and on up to three nets above it, and keeps the
pair that brings all 1,193 port registers nearest their mean in the flow's
estimate, with the slew at its registers held within 50 ps at SS, or within
5 ps of the least that any pair gives where none meets 50 ps. Both buffers
are chosen in turn, in two passes, since each moves the mean.

A first version of the search (p26a, not committed) fell back on the least
slew alone where no pair met 50 ps. The fifteen registers of the larger
group lie up to 42 um apart, so their slew stays at 67 to 171 ps with any
cell, and the least slew (66.9 ps) came from the highest net, 85 ps early,
with the port registers 64.3 ps from their mean in the estimate. The
committed rule chose a BUFx12f one net higher for both groups:

.. code-block:: text

   [INFO FLW-9157] clkbuf_early_043944: 4 cells from clknet_13_1__f_clk, slew 157.9 to 13.6 ps, mean clock 505.9 to 470.7 ps, as BUFx12f_ASAP7_75t_SL on clknet_12_1_0_clk
   [INFO FLW-9157] clkbuf_early_143945: 15 cells from clknet_13_0__f_clk, slew 172.0 to 67.1 ps, mean clock 522.5 to 474.1 ps, as BUFx12f_ASAP7_75t_SL on clknet_12_0_0_clk
   [INFO FLW-9163] port registers 27.1 ps from their mean after their own buffers

SLVT share
----------

Cause. Of p25's 34,992 SLVT cells, 14,372 were buffers of the slew and load
repair and 11,275 of setup repair, most of them off the critical paths.

Fix (commits 9388221 and 096a24e). After the repair on the routed database,
in the same session and on its extracted wires, SLVT cells with at least
60 ps of setup slack take their LVT twin, which has the same outline and
pins, most slack first, in batches of 500, until at most 24% are SLVT. A
batch that brings the worst setup slack under 20 ps, lowers hold by more
than 0.1 ps or adds a slew, load or fanout miss is put back. On p25's routed
database, in a session of its own, the step took 1,714 cells to LVT in one
second (25.24% to 24.00%), with the repair's setup (21.0 ps) and hold
(8.4 ps) unchanged. The same commit made the extraction of that session
reach timing (``-for_timing``): the report before the repair had read the
wires as absent, and in p26 it reads -172.3 ps where the old report gave
figures without wires.

In p26 the share was already 22.09% (33,219 of 150,362 cells) when the step
ran, so it swapped no cell. The recovery has therefore been seen to work
only on p25's database, not inside a flow run that needed it.

p26 in make signoff
-------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` from a
fresh clone of commit 0b1a38d rebuilt both levels (tile t13 again, to the
same figures) and ran from 15:44 to 17:05 UTC on 2026-12-22 (81 min 43 s),
and ended with exit 0: both whole sign-off runs passed and every project
check met its target. The top's sign-off took 3,887 s at twelve jobs while
two bench and mutant runs ran beside it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 820 s
   PASS  clocks       16 of 16 items passed, 2295 s
   PASS  routing      5 of 5 items passed, 3759 s
   PASS  drc          3 of 3 items passed, 3887 s
           note: the deck ran on 551 of the die's 2752 windows; --seed draws others
   figures: ... die_area_um2=2.6932e+05 ... cell_area_um2=17097 ... power_mw=177.75
            setup_slack_ns=0.026435 hold_slack_ns=0.008097 ...
   SIGNOFF PASS anemone_lra: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - p25
     - p26
   * - port registers from their mean, SS / TT / FF
     - **49.0** / **33.5** / 24.6 ps
     - 21.5 / 17.3 / 16.9 ps
   * - SLVT share of the top
     - **25.2%** (34,992 of 138,661)
     - 22.1% (33,219 of 150,362)
   * - setup slack, worst of both modes and every corner
     - +23.5 ps
     - +26.4 ps
   * - hold slack
     - +11.7 ps
     - +8.1 ps
   * - insertion at SS with the derate
     - 492.3 ps
     - 487.8 ps
   * - skew across the tiles' registers, SS / TT / FF
     - 50.5 / 42.0 / 38.8 ps
     - 53.9 / 45.3 / 42.1 ps
   * - tile pins at SS, spread
     - 284.7 ps, 13.9 ps
     - 280.3 ps, 17.2 ps
   * - flat timing: setup (func, SS), hold (func, FF)
     - +24.9 ps, +10.6 ps
     - +27.8 ps, +8.1 ps
   * - IR: worst tile placement, top's own cells
     - 0.97%, 1.20%
     - 0.97%, 1.20%
   * - cell area, standard cells
     - 16,633 um2, 138,661
     - 17,097 um2, 150,362
   * - power at TT
     - 177.77 mW
     - 177.75 mW

The same command from a fresh clone of commit ff9a537, whose flow is that
of 0b1a38d and whose tile bench has the check of ``out_data`` between
results, ran from 17:14 to 18:35 UTC (81 min 19 s) and ended with exit 0.
Both final DEFs equal those of the run of 0b1a38d, and every figure of the
sign-off runs and of the project's checks is the same. The top's sign-off
took 3,616 s, and the tile's mutants item lists survivors 8 and 94 alone.
The excerpts in ``runs/excerpts`` and the rows of ``runs/signoff.csv`` come
from this run.

Scan shift (2 tile chains, 17 top chains), tile utilization (52.2%), the
tile's clock tree (204.0 ps, skew 38.1 ps at SS) and SLVT in the tile (8.9%)
are unchanged.

What p26 costs. The top grew by 11,701 standard cells and 464 um2. The
repair at global route, whose start differs only by the two buffers, ended
at -154.3 ps with 10,469 buffers added (p25: +12.9 ps, 519), and the repair
on the routed database then closed it. The dispatch word into
``u_tile_7`` was again the worst path at global route. That sensitivity of
the global-route repair to a small change of the tree is not understood and
is left open. The four mutant survivors of the top and the notes of the
other items are as in p25.
