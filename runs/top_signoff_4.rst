Top: whole sign-off of p24 and p25 in make signoff
==================================================

Two runs of ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``,
each from a fresh clone, rebuilt both levels from the committed files, ran
the sign-off command whole on the tile and then on the top, and then the
project's checks. Both clones had the tile rebuilt to the same figures as
t13 (SIGNOFF PASS, 27 passed: setup +44.4 ps, hold +12.5 ps, 13.81 mW).

p24: clock slew at the port registers
-------------------------------------

The clone of commit c119391 built the top of p24 and took about four hours
from end to end. The top's sign-off ended in SIGNOFF FAIL with 28 checks
passed, DRC among them (M9.W.5 no longer seen, since the grid draws M9 in
strips of 2 um), and one failed: clocks, on ``slew/func/TT`` and
``slew/shift/TT``, 96.5 ps at ``u_mat_in.block_count[1]/CLK`` against
60 ps, on 16 of 10,500 clock pins. The log of that run was not kept; the
figures here are those read from it before the machine was restarted.

Diagnosis: the flow moves chosen clock gates and port registers up the
tree, so that both ends of the stream meet 30 ps of their mean. Fifteen of
those registers were hung straight on ``clknet_13_0__f_clk``, the output of
a BUFx4f that already drives seven leaf buffers, and the four
``skid_select`` registers on the BUFx8 of ``clknet_13_1__f_clk``. The
flow's estimate gave them 172 and 158 ps of slew at SS.

Fix (commit 003472a): registers moved onto one net that see more than
50 ps of slew at SS get a BUFx12f of their own at their centroid, whose
input then climbs the tree to the net that brings their mean arrival
nearest their mean aim. The flow reported (FLW-9157) slew 172.0 to 68.8 ps
and 157.9 to 14.7 ps, the mean arrivals 536.3 ps against an aim of
516.6 ps and 523.0 against 503.2: both buffers stayed on the nets that the
registers had climbed to.

p25: SIGNOFF PASS at the top
----------------------------

The clone of commit 34486e3 built the top of p25 (the layout of p24 with
that fix) and ran from about 09:50 to 11:08 UTC. The top's whole sign-off
took 3,027 s at twelve jobs and ended in **SIGNOFF PASS anemone_lra: 29
passed**, in both modes at every corner, with its record row written to
``runs/signoff.csv`` (``runs/excerpts/anemone_lra_signoff.txt``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 676 s
   PASS  clocks       16 of 16 items passed, 1448 s
   PASS  routing      5 of 5 items passed, 2668 s
   PASS  drc          3 of 3 items passed, 3027 s
           note: the deck ran on 551 of the die's 2752 windows; --seed draws others
   figures: ... die_area_um2=2.6932e+05 ... cell_area_um2=16633 ... power_mw=177.77
            setup_slack_ns=0.02349 hold_slack_ns=0.011693 ...
   SIGNOFF PASS anemone_lra: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack +23.5 ps and hold slack +11.7 ps are the worst over both modes
and every corner. The mutants item passed with four survivors listed in its
notes (a clock gate's clock inverted, an SRAM's enable stuck at 1, a core
reset and a boundary-cell entry stuck at 1); they are misses of the bench,
not yet given better tests.

The project's checks on p25
---------------------------

Run by the same ``make signoff`` on sign-off's data:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-shift``
     - tile 2 chains of 3,354 bits, top 17 chains: all pass
   * - ``check-slvt``
     - tile 8.9%, passes; top **25.2%** of 138,661 cells, a miss
   * - ``check-utilization``
     - tile 52.2%, passes
   * - ``check-clock-tile``
     - 204.0 ps at SS with the derate; skew 38.1, 30.9, 28.5 ps: pass
   * - ``check-clock-tree``
     - insertion 492.3 ps at SS; skew 50.5, 42.0, 38.8 ps; tile pins at
       most 284.7 ps at SS (spread 13.9 ps); port registers **49.0** and
       **33.5 ps** from their mean at SS and TT, misses; 24.6 ps at FF
   * - ``check-flat-timing``
     - setup +24.9 ps (func, SS), hold +10.6 ps (func, FF); all four
       sessions pass
   * - ``check-ir``
     - worst tile placement 0.97% (``u_tile_3``, VDD); top's own cells
       1.20% on VSS: pass

The tile pins now meet 300 ps in a whole sign-off's data, so the row of
p18's miss leaves ``signoff/pending``; the three misses above take its
place.

Port registers. A listing of the port registers' arrivals at SS on
sign-off's parasitics (the check's own script, with the arrivals written
out) shows the 19 registers on the two new buffers at 466 to 487 ps and
all others between 414 and 448 ps. The buffer costs its own delay on top of
the net that the registers had climbed to, 20 ps after their aim in the
flow's estimate. A session on p25's tree, with the placement estimate,
put the 15 registers 69 ps earlier one net higher (579.8 to 510.6 ps in
that session's reading), a step too large to land near the aim, and the
rule kept the nearer, later net. Upsizing the net's own driver in place of
a buffer was tried in the same session: the slew stayed at 147 to 156 ps
even with a BUFx24, since it comes from the wire to the far registers
(``u_cfg_core.cfg_enable`` lies 42 um from the driver). The next step is
to choose the buffer's cell and net together, with the slew held under
the limit and the mean arrival nearest the aim, and to judge the result on
sign-off's parasitics; it has not run.

SLVT. Of the 34,992 SLVT cells at the top, 14,372 are buffers that the
slew and load repair added (``load_slew``) and 11,275 buffers of setup
repair (``rebuffer``); p24 had 24.6%. The repair takes the fastest
buffers for slew and load, where low-leakage ones serve as well. Barring
SLVT buffers from that repair, or giving spare slack back with the
router's power recovery, is the next step; neither has run.
