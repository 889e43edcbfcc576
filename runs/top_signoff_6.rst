Top: the repair buffers at global route (p27)
=============================================

p26 passed the whole sign-off with 150,362 standard cells for 54,802
synthesized ones, and its repair at global route had added 10,469 buffers
and ended at -154.3 ps after a change of the tree that moved only the port
registers' two buffers (p25 ended that repair at +12.9 ps with 519). This
record finds the cause, removes it in run p27, and signs p27 off.

Where the cells are
-------------------

``make report-instances`` sorts the routed top's instances by the step that
made them and by where they stand: the spine between the tile rows, the
channels between the tiles, and the west and east ends beside the SRAM
columns. Taps and ties are counted here but not in sign-off's count of
standard cells.

.. list-table:: Instances of the routed top, p26 and p27
   :header-rows: 1

   * - Kind
     - p26 cells
     - p26 area, um2
     - p26 SLVT
     - p27 cells
     - p27 area, um2
     - p27 SLVT
   * - synthesized logic
     - 53,254
     - 8,592.2
     - 11.9%
     - 53,296
     - 8,602.6
     - 12.6%
   * - taps and ties
     - 17,527
     - 511.7
     - 0%
     - 17,527
     - 511.7
     - 0%
   * - clock tree
     - 1,100
     - 169.8
     - 100%
     - 1,100
     - 169.8
     - 100%
   * - hold buffers
     - 24,601
     - 2,025.4
     - 0.2%
     - 24,844
     - 2,097.9
     - 0.1%
   * - slew, load and fanout repair
     - 51,016
     - 4,216.7
     - 31.8%
     - 4,025
     - 317.7
     - 14.5%
   * - setup repair
     - 20,346
     - 2,091.0
     - 46.7%
     - 22,630
     - 2,302.6
     - 32.3%

In p26, 40,623 of the 51,016 slew and load buffers stand in the spine. The
hold buffers are much the same in both runs. Their chains end at scan
inputs (9,285 in p26, 8,152 in p27), register data (9,586 and 10,467), the
tiles' inputs (2,944 and 3,215), output ports (1,562 and 1,716) and SRAM
inputs (1,224 and 1,294).

Cause
-----

The router's repair also buffers nets against crosstalk where they run into
or over a hardened block, and cuts long nets short, although no limit of the
specification asks for it and sign-off does not judge noise. Over the tiles
only M7 is free, so at the first global route most nets of the spine run
into or over a block. The log of p26's global route shows it:

.. code-block:: text

   [INFO RSZ-0037] Found 8812 long wires.
   [INFO RSZ-9972] Found 34694 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 43167 buffers in 39165 nets.

Before that step the worst setup slack on the global routes was -79.9 ps,
and after it -560.6 ps. The dispatch word's bit 154 into ``u_tile_7`` had
nine buffers and an arrival of 1031.1 ps (slack +207.4 ps); the step took it
to 43 buffers, mostly BUFx2 of low leakage, one every 15 to 20 um along some
680 um of spine, and an arrival of 1812.9 ps (slack -560.6 ps). On the routed
database the nets of that chain held 968.9 um of wire (M6 369.4 um, M5
212.1 um, M4 155.2 um, M7 139.8 um, M3 and M2 92.3 um) behind 36 buffers.

The setup repair then had to win back some 490 ps at 936 endpoints by
removing buffers and resizing, and where it ended depended on small
differences in its start. The estimate was not at fault: p26's global route
ended at -152.5 ps on its own parasitics, and the routed database read
-172.3 ps on the router's extraction before the routed repair, which needed
three rounds to close it.

Three trees that differ only in the port registers' two buffers show the
sensitivity. Each was built from p26's placement and taken through global
route with and without the cure (scratch runs of the flow's stage):

.. list-table:: Repair at global route, start and end of setup, buffers
   :header-rows: 1

   * - Port registers' buffers
     - With the cure
     - Without it
   * - BUFx12f, one net up (p26)
     - -567.1 to -154.3 ps, 10,469 in and 11,023 out
     - -79.9 to +34.4 ps, 1,300 in and 3,440 out
   * - BUFx8, two nets up
     - -447.9 to +11.4 ps, 574 in and 11,824 out
     - -92.4 to +12.5 ps, none in or out
   * - BUFx6f, two and three nets up
     - -447.1 to -184.7 ps, 10,504 in and 10,968 out
     - -83.5 to +38.4 ps, 1,406 in and 3,336 out

Fix
---

Commits 355a99f and 3cb2f68 turn the cure off for the top's global route.
The setting is kept in the database, so the detailed route and the routed
repair run without it too. Placement and the tree are unchanged, so p27
has p26's tree to the buffer. The repair after placement still cures the
few nets that it sees running into blocks at that stage (the 4,025 slew and
load buffers of p27); they cost no setup that was found.

p27
---

p27's global route starts at -79.9 ps and ends at +34.4 ps with 1,300
buffers added and 3,440 removed. The routed database reads +34.2 ps and
-19.2 ps of hold on the router's extraction, and one round of the routed
repair (3,030 hold buffers) gives +34.2 ps and +10.4 ps. The threshold
recovery found 14.8% SLVT and swapped nothing.

The whole sign-off of p27, run on the working tree's build at six jobs
(20:35 to 22:09 UTC), passed every check but ``record``, whose recorded
figures were still p26's (cell area 13,493 against 17,097 um2, wire
1,929 against 2,104 mm). The project's checks on that run all passed. The
clean-clone ``make signoff`` that records p27 is in "p27 in make signoff"
below.

.. list-table:: Sign-off of p26 and p27
   :header-rows: 1

   * - Figure
     - p26
     - p27
   * - standard cells
     - 150,362
     - 105,940
   * - cell area
     - 17,097.1 um2
     - 13,492.6 um2
   * - power at the workload, all / standard cells (total less the SRAMs and tiles)
     - 177.75 / 24.27 mW
     - 175.81 / 22.30 mW
   * - leakage
     - 1.399 mW
     - 1.111 mW
   * - SLVT share
     - 22.1%
     - 14.8%
   * - setup, worst of both modes and every corner
     - +26.4 ps
     - +39.7 ps
   * - hold, worst
     - +8.1 ps
     - +12.5 ps
   * - wire
     - 2,103.9 mm
     - 1,928.8 mm
   * - port registers from their mean, SS / TT / FF
     - 21.5 / 17.3 / 16.9 ps
     - 24.2 / 16.4 / 16.1 ps
   * - insertion at SS with the derate; skew SS
     - 487.8 ps; 53.9 ps
     - 481.4 ps; 52.6 ps
   * - tile pins at SS, spread
     - 280.3 ps, 17.2 ps
     - 274.3 ps, 16.1 ps
   * - flat timing: setup (func, SS), hold (func, FF)
     - +27.8 ps, +8.1 ps
     - +39.1 ps, +10.6 ps
   * - IR, worst tile placement (ratio bound) and top's own cells
     - 2.90%, 1.20%
     - 2.90%, 1.20%

p27 in make signoff
-------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran
from a fresh clone of commit 23b08f3 from 22:16 to 00:16 UTC and ended with
exit 0, with two DRC seeds of the top running beside it. It rebuilt the
tile (t13 to the same DEF) and the top (p27 to the same DEF as the working
tree's run), and both whole sign-off runs ended in SIGNOFF PASS with their
record rows, the tile with 27 checks passed and the top with 29. Every
project check passed with the figures of the table above. The excerpts in
``runs/excerpts`` and the rows of ``runs/signoff.csv`` come from this run.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed, 3204 s
           note: survivor 16 (all) ... survivor 95 (control) ... survivor 107 (control)
   PASS  drc          3 of 3 items passed, 5872 s
   figures: ... cell_area_um2=13493 wire_length_um=1.9288e+06 power_mw=175.81 ...
   SIGNOFF PASS anemone_lra: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's mutants item counts 29 of 30 over all modules and 18 of 20 in
control logic, with mutant 30 now caught by the SRAM testbench; sign-off
notes 93.3% and 90.0% for the design's own bench alone. The survivors 16,
95 and 107 of the top and 8 and 94 of the tile have no proof, since the
equivalence check of each gave no answer (testbench guide, Mutants), and
stand in ``signoff/pending``.

DRC under further seeds
-----------------------

Sign-off's DRC deck runs on a draw of 10 um windows: 36 of the tile's 162
and 551 of the top's 2,752. ``signoff run ... --only drc --seed N`` draws
others, and ``make drc-windows`` counts the windows that a set of runs has
drawn, placing each window on the die's grid.

.. list-table::
   :header-rows: 1

   * - Level, layout
     - Seeds
     - Windows drawn
     - Result
   * - tile, t13
     - default, 2, 3, 4, 5, 6
     - 127 of 162 (78.4%)
     - every run passed the deck's judged rules with no marker
   * - top, p27
     - default, 2, 3
     - 996 of 2,752 (36.2%)
     - every run passed the deck's judged rules with no marker

The top's seeds overlap more than random draws would: seed 2 added 259
windows and seed 3 added 186. Seeds 4 and 5 were stopped unfinished when the
build disk filled, and are not counted, so most of the top's die has not
been drawn yet. The tile's seeds ran on the layout of t13 from ``make signoff`` of commit
ff9a537, at three jobs each (20:22 to 21:01 UTC); the top's on p27 in the
working tree's build, whose GDS and DEF are those of the clean clone.

.. image:: ../doc/images/anemone_lra_routed_p27.png
   :width: 600
   :alt: routed top p27

What was not checked: the power at the workload of the three trees in the
table above, which ran only to global route; and noise, which neither the
flow nor sign-off judges, with or without the cure.
