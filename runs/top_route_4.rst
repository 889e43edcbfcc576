Top: the tile of 52%, the wide trunk, and the clock of the long buses
=====================================================================

Runs t13 and p19 to p22 take on the two targets that p18 missed: the tile's
utilization (50.3% against 52%) and the clock at the tile pins (312.8 ps
against 300 ps). They were run in a second working tree with its own build
folder, beside the whole sign-off of p18, at eight threads like every
recorded run. The top's figures below are the router's own readings on its
extraction at SS with the flow's constraints, and the clock figures are the
project's ``check-clock-tree`` at SS on the flow's own parasitics of both
levels (``6_final.spef``), not on sign-off's: neither level has been through
sign-off yet.

t13: the tile at 52%
--------------------

The tile's die goes from 174.96 x 87.48 um to 171.72 x 85.86 um, still
exactly 2:1, with a core of 3,140 sites by 310 rows (14,192 um2), sized on
the 7,416 um2 that t12 came to after routing. Everything else is t12's.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Detailed route
     - Utilization
     - Instances
   * - t12 (for comparison)
     - +30.9 ps
     - 0 violations
     - 50.3%
     - 52,156
   * - t13
     - +23.9 ps
     - 0 violations
     - 52.2% (cells 7,363.1 um2, taps 45.4 um2)
     - 52,277

t13's whole sign-off passed every check with its record row (setup
+44.4 ps, hold +12.5 ps, 13.81 mW, 1,399 s;
``runs/excerpts/lra_tile_signoff.txt``), and the project's checks on its
sign-off data read a clock insertion of 204.0 ps at SS with the late derate
and 38.1, 30.9 and 28.5 ps of skew at SS, TT and FF, an SLVT share of 8.9%,
52.2% utilization, and both scan chains of 3,354 bits shifting through.

The top's floorplan follows the tile's abstract: the die narrows from 900 to
855 um (19 bump pitches), the tile pitch from 186.624 to 183.168 um (27 M7
pairs of 6.784 um), the channels beside the SRAMs from 36.8 to 21.0 um, and
the spine grows from 135.5 to 138.8 um.

p19 to p22
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Routed, before and after the repair
     - Tile pins
     - Port registers
   * - p19
     - t13's views; the trunk's rule at 0.16 um on M6 and M7 and the
       clock nets that reach no register or macro on M6 and M7
       (``runs/top_clock_trunk_2.rst``)
     - -300.0 ps
     - -243.9 ps, then -44.4 ps (184 ends, TNS -5,667 ps)
     - 263.2 to 268.9 ps
     - 26.7 ps from the mean
   * - p20
     - the dispatch word's gate aims at 90 ps sooner (moved 97 ps); six
       rounds of routed repair
     - -255.2 ps
     - -197.6 ps, then -33.3 ps (185 ends, TNS -3,521 ps)
     - not read
     - not read
   * - p21
     - the dispatch word's gate aims at 150 ps sooner (moved 152 ps)
     - -134.1 ps
     - -171.0 ps, then +33.9 ps, hold +7.1 ps
     - 274.0 to 276.4 ps
     - 48.5 ps from the mean: a miss
   * - p22
     - the matrix input's two gates aim at 30 ps sooner
     - -180.3 ps
     - -201.6 ps, then +34.6 ps, hold +7.6 ps
     - 274.5 to 277.0 ps
     - 30.1 ps from the mean: a miss by 0.1 ps
   * - p23
     - the input's gates aim at 40 ps sooner, and its ungated port registers
       each hang one level higher on the tree
     - -48.0 ps
     - -146.8 ps, then +33.4 ps, hold +6.3 ps
     - 272.9 to 275.3 ps
     - 20.8, 13.0, 15.0 ps at SS, TT, FF
   * - p24
     - p23 with the M9 straps and bump landings drawn in strips of 2 um
       (``runs/top_signoff_3.rst``)
     - -48.0 ps, as p23
     - -140.8 ps, then +37.5 ps, hold +7.1 ps
     - 266.3 to 268.4 ps
     - 20.9, 13.0, 15.0 ps at SS, TT, FF

p19 met the clock targets on the flow's parasitics: the tile pins at
268.9 ps at the latest, insertion to the tiles' registers 475.9 ps, skew
across them 47.7 ps. But the wide trunk brought the tiles' registers 38 ps
sooner against the top's own tree, which did not move, and every path from
the top into a tile lost that much. The longest are the dispatch word's,
from its registers at the west end of the spine (x about 61 um, next to
the QR buffer) to ``u_tile_7``'s matrix inputs at the east end, some
820 um of repeated wire; at global route they missed by 300 ps, and the
routed repair ended at -44.4 ps. The west tiles' results into the collect
unit, the other long bus, missed by up to 42 ps too.

p20 moved the word's gate 97 ps up the tree. Its registers came only 44 ps
sooner (388.4 against 432.3 ps), the word still missed by 33.3 ps at
``u_tile_7``, and its own inputs, from the QR buffer's SRAMs, kept 139 ps
of setup and 156 ps of hold. The repair's three further rounds gained 16 ps.

p21 moved the gate 152 ps up (to 249.6 ps), and the routed repair closed the
top in two rounds at +36.6 ps on its own extraction, +33.9 ps in the timer
on the flow's SPEF with every end met. p21 also carried a setting that was
meant to give long late nets a wide rule at global route; no net in the
routed database has such a rule, so the setting did not reach the repair,
and it was dropped before p22.

In p21 the tile pins came at 276.4 ps at the latest, insertion 484.3 ps and
skew 44.6 ps, but the port registers spread 48.5 ps from their mean: those
behind the matrix input's two clock gates (``u_mat_in.u_skid_gate``,
``u_mat_in.u_out_gate``, 817 registers) came about 60 ps after those of the
result output (379), since the tree builder does not balance gated
branches against each other. p22 moves the two input gates about 30 ps up
the tree.

In p22 the input's gated registers came 30 ps sooner and the spread fell to
30.1 ps. What was left lay between the ungated port registers at the two
ends of the top's tree: the input's skid and block control, cfg_core's
enable and status_core's matrix count at about 500 ps, and the output's
skid and valid registers at about 442 ps, 59 ps apart on the tree itself.
p23 moves the input's gates 40 ps up (which pulls the mean down) and hangs
each of the input's 20 ungated port registers one level higher on the
tree, 28 to 47 ps sooner in the builder's estimate; with an aim of 15 ps, a
first try left half of them where they were, since one level is 28 to
30 ps, and was stopped at its global route. The hook that moves the gates
(``flow/anemone_lra/closure/cts_early.tcl``) now takes patterns and single
registers, each with an aim of its own.

p23 meets every clock target of the plan on the flow's parasitics:

.. list-table:: Clock of p23, ``make check-clock-tree`` on the flow's parasitics of t13 and p23
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Target
   * - Insertion to the tiles' registers, late derate at SS
     - 483.1 ps
     - 367.1 ps
     - 304.8 ps
     - 595 ps at SS
   * - Skew across the tiles' registers
     - 44.6 ps
     - 35.6 ps
     - 32.0 ps
     - 100 ps
   * - Port to the tile pins
     - 275.3 ps
     - 208.4 ps
     - 172.2 ps
     - 300 ps at SS
   * - Spread of the tile pins
     - 8.0 ps
     - 5.8 ps
     - 4.6 ps
     - 40 ps
   * - Port registers from their mean
     - 20.8 ps
     - 13.0 ps
     - 15.0 ps
     - 30 ps

Its setup slack in the timer, on the flow's SPEF and constraints at SS, is
+33.4 ps with no end missed; its routed repair kept +6.3 ps of hold.

p24 is p23 with the grid's M9 drawn in strips of 2 um, which the deck's
M9.W.5 allows. Its tree and global route are p23's to the picosecond; the
detailed route differs slightly, and the routed repair closed it in two
rounds at +41.5 ps on its own extraction (+37.5 ps in the timer on the
flow's SPEF). Its clock on the flow's parasitics: insertion 475.7, 361.6 and
300.4 ps, skew 44.1, 35.2 and 31.7 ps, tile pins at up to 268.4, 203.3 and
168.0 ps (spread 7.6, 5.5 and 4.4 ps), port registers within 20.9, 13.0 and
15.0 ps of their mean, at SS, TT and FF. Every clock target of the plan
holds.

The kit's DRC deck, run by hand on a clip of 100 x 100 um at the die's
southwest corner with only M8, V8 and M9, found nothing in p24's GDS; on
p18's GDS the same clip gave five markers of M9.W.5 (and 62 of V8.W.1 under
the wide straps, which sign-off does not judge). This is no sign-off of
the rule: the whole DRC item runs with the top's whole sign-off.

p24 is the layout that the flow now builds. It has not been through the
whole sign-off. Sign-off ran four of its checks on it, on t13's views
(``--only parasitics,slack,ir,electrical``, six jobs, 3,353 s, in its own
output folder): all passed.

.. list-table:: Sign-off of p24, four checks
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, SS
     - +45.1 ps
     - +25.9 ps
   * - func, TT
     - +217.0 ps
     - +14.5 ps
   * - func, FF
     - +268.3 ps
     - +9.1 ps
   * - shift, SS
     - +46.0 ps
     - +25.9 ps
   * - shift, TT
     - +218.5 ps
     - +14.5 ps
   * - shift, FF
     - +268.3 ps
     - +9.1 ps

Its IR item read 6.70 mV (0.96%) of static drop, fed over the strips under
the bumps (268 pin shapes of VDD, 264 of VSS). The project's checks on
these sign-off data of p24 and t13 all passed:

- ``check-clock-tree``: insertion 492.0, 397.2 and 347.7 ps; skew 49.4,
  40.9 and 37.7 ps; tile pins at up to 284.4, 237.0 and 212.4 ps (spread
  12.8, 10.9 and 9.8 ps); port registers within 21.8, 12.5 and 14.2 ps of
  their mean, at SS, TT and FF. On sign-off's parasitics the tile pins read
  16 ps later than on the flow's.
- ``check-flat-timing``: setup +44.0 ps and hold +25.9 ps in the function
  mode at SS, hold +9.1 ps at FF, every session met.
- ``check-ir``: the worst tile placement at 0.97% (``u_tile_3``, VDD).
- ``check-slvt``: 24.6% of the top's cells are SLVT, against 25%.
- ``check-scan-shift``: all 17 chains of the routed netlist shift through.

DRC, LVS, routing, the gate-level runs and the rest of the whole sign-off
have not run on p24.
