Release 1.0
===========

Release 1.0 is commit ee7f438. This record holds its sign-off with the
release bars, the hand-off views built from that run and the checks of the
open items that ran beside it: further DRC draws of the top and proofs of
the mutant survivors.

Sign-off with the release bars
------------------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` ran from
a fresh clone of ee7f438 from 02:58 to 04:55 UTC on 2026-12-23 and ended
with exit 0, with one DRC draw of the top running beside it. It rebuilt the
tile and the top to the DEFs of t13 and p27, and both whole sign-off runs
passed with the release bars: the tile with 28 checks passed and the top
with 30. The release bars leave the SRAM testbench out of the mutant
count and forbid ``--record``, so this run compares its figures with
``runs/signoff.csv``, which the run of 23b08f3 wrote. Its ``record`` items
passed at both levels (15 of 15 in the tile, 16 of 16 at the top).

.. code-block:: text

   SIGNOFF PASS lra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 3350 s
   PASS  drc          3 of 3 items passed, 5848 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=13493 wire_length_um=1.9288e+06 power_mw=175.81 period_ns=1 setup_slack_ns=0.039667 hold_slack_ns=0.012548 ...
   SIGNOFF PASS anemone_lra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutants item counts 28 of 30 over all modules and 18 of 20 in
control logic by the design's own bench, against the bars of 26 and 14.
Every project check of ``make signoff`` met its target with the figures of
the earlier run, since both layouts are the same. The excerpts are in
``runs/excerpts/release_1_0_lra_tile.txt`` and
``runs/excerpts/release_1_0_anemone_lra.txt``.

Hand-off
--------

``make handoff`` and ``make check-handoff`` ran in the same clone after the
sign-off, with the scripts of commit 2effe52. That commit differs from
ee7f438 in no file of the design, the flow or the sign-off configuration.
Its hand-off SDC of the shift mode holds ``scan_en`` and ``test_mode`` at 1
on the SE pins of the scan flip-flops and on the tiles' pins of those names
rather than on the ports. OpenSTA passes no rising edge through the kit's
ICG cell while its SE pin is held at 1, so with the constants on the ports
it left the registers behind every clock gate untimed in that mode: the
top's shift-mode hold at FF read 12.268 ps against sign-off's 8.097 ps in
p26, and its shift-mode setup at SS 194.962 ps against 111.694 ps in p27.

.. list-table:: Hand-off SDCs in OpenSTA against sign-off, release run
   :header-rows: 1

   * - Level
     - Mode
     - Setup at SS, ps
     - Hold at FF, ps
   * - tile
     - function
     - +44.424 (+44.424)
     - +12.491 (+12.491)
   * - tile
     - shift
     - +9044.424 (+9044.424)
     - +12.491 (+13.055)
   * - top
     - function
     - +39.667 (+39.667)
     - +12.548 (+12.548)
   * - top
     - shift
     - +111.694 (+194.962)
     - +12.548 (+12.548)

Every figure equals sign-off's to the femtosecond. The figures in
parentheses come from a first ``make handoff`` and ``make check-handoff``
with the scripts of ee7f438 in the same clone (04:55 to 05:01 UTC), which
failed on the top's shift-mode setup (+83.268 ps from sign-off) and read
the tile's shift-mode hold 0.564 ps high. The second ``make handoff``
wrote the 22 views of both levels into ``build/handoff`` (05:01 to
05:07 UTC with its check).

Mutant survivors
----------------

The equivalence checker gave no answer on the survivors (testbench guide,
Survivors). ``make mutant-induction MUTANT=NAME`` proves an invariant of the
unchanged tile by k-induction and then checks one step of the unchanged and
the mutated tile from every state in which the invariant holds, with every
register shared, or related by a rule where the mutant's register differs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
     - Time
   * - tile 8
     - equivalent
     - 36 s
   * - tile 94
     - equivalent
     - 84 s
   * - top 16
     - equivalent, on the model of the falling edge given with the rule
       ``ahead``
     - 39 s
   * - top 107
     - equivalent
     - 38 s
   * - top 95
     - equivalent, on a harness of tile 1 and collect
     - 37 s

Each proof was also run on bad inputs, on which it failed (testbench guide,
Proofs with the open tools). Sign-off's mutants item still counts all five
as survivors, since it takes no proof from the project. At the release it
counts top mutant 30 as a survivor too, because only the SRAM testbench
catches it.

DRC draws of the top
--------------------

Seeds 4 and 5 ran again on p27, at five jobs each (01:24 to 02:49 UTC), and
seed 6 at four jobs beside the release run (03:04 to 04:56 UTC). Each passed the deck's
judged rules with no marker. ``make drc-windows`` now also splits the drawn
windows between the tiles and the rest of the die (``DRC_BLOCKS``).

.. list-table::
   :header-rows: 1

   * - Draws
     - New windows
     - Windows drawn
   * - default draw
     - 551
     - 551 (20.0%)
   * - seed 2
     - 259
     - 810 (29.4%)
   * - seed 3
     - 186
     - 996 (36.2%)
   * - seed 4
     - 155
     - 1,151 (41.8%)
   * - seed 5
     - 125
     - 1,276 (46.4%)
   * - seed 6
     - 123
     - 1,399 (50.8%)

The draws favour the spine: after the six draws, 938 of the 1,528 windows off the tiles (61.4%) are drawn, and
461 of the 1,224 windows over the tiles (37.7%). Over a tile the
top's own layout is its M7 to M9 straps and the M7 wires that cross it; the
tile's GDS inside is the one that the tile's six draws cover to 78.4% of its
windows (t13). Each new seed adds fewer windows than the one before, so the
rest of the die would take many more draws.

What was not checked
--------------------

The DRC windows that no draw has reached, 1,353 of the top's 2,752 and 35
of the tile's 162, were not checked. The proofs of the mutants rest on the
limits of their method (testbench guide, Proofs with the open tools): the
test inputs held low, clock gates taken as enables, and for top 16 a model
of the falling edge. The tiles' busy share was measured in the SRAM
testbench, which the release leaves out (testbench guide, Busy shares).
