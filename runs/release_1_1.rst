Release 1.1
===========

Release 1.1 is commit 4b0d58f. It carries the second RTL freeze (790561c),
whose two repairs of the top's own logic are described in the
specification's RTL freeze, and the top's new layout p28 (run record "Top:
a new layout for the second RTL freeze"). This record holds its sign-off
with the release bars and the checks that ran beside it.

Sign-off with the release bars
------------------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` ran from
a fresh clone of 4b0d58f from 16:44 to 18:58 UTC on 2026-12-23 and ended
with exit 0, with one DRC draw of the top running beside it. It
rebuilt the tile to the DEF of t13, since the tile's RTL and flow did not
change, and the top to the DEF of p28 in the working tree's build, and
both whole sign-off runs passed with the release bars: the tile with 28
checks passed and the top with 30. The top's record items passed, 16 of 16.

.. code-block:: text

   SIGNOFF PASS lra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 6840 s
   PASS  mutants      2 of 2 items passed, 3421 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=13318 wire_length_um=1.9387e+06 power_mw=175.3 ...
   SIGNOFF PASS anemone_lra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's record items compare with ``runs/signoff.csv``, whose top rows
come from a sign-off of p28 in the working tree (every check but coverage,
mutants, DRC and levels, with ``--record``). That run counted no tile's
power, because no whole tile run stood beside it, and read 64.8 mW, so the
power row kept p27's 175.8 mW for the release run, within 2% of the release
run's 175.30 mW. The row now holds the release run's figure, taken from
its report, since a run with ``--record`` cannot have the release bars.

Every project check of ``make signoff`` passed in the same run. The
excerpts are in ``runs/excerpts/release_1_1_lra_tile.txt`` and
``runs/excerpts/release_1_1_anemone_lra.txt``.

.. list-table:: Project checks of the release run
   :header-rows: 1

   * - Check
     - Figures
   * - ``check-scan-shift``
     - tile 2 of 2 chains, top 17 of 17 (longest 4,000 flip-flops)
   * - ``check-slvt``
     - tile 8.9%, top 12.7%
   * - ``check-utilization``
     - tile 52.2%
   * - ``check-clock-tile``
     - 204.0 ps at SS; skew 38.1, 30.9, 28.5 ps
   * - ``check-clock-tree``
     - insertion 483.1 ps; skew 53.0, 44.6, 41.4 ps; tile pins 276.0 ps,
       spread 16.8 ps; port registers 18.9, 22.2, 25.2 ps
   * - ``check-flat-timing``
     - setup +25.5 ps (func, SS), hold +5.9 ps (func, FF)
   * - ``check-ir``
     - worst placement 2.90% (``u_tile_7``, VSS), top 1.02% (VDD) and
       1.20% (VSS)

``make handoff`` and ``make check-handoff`` then ran in the same clone
(19:02 to 19:08 UTC). Every hand-off SDC read in OpenSTA alone gave
sign-off's slack to the femtosecond: the top's setup at SS +25.772 ps in
the function mode and +151.320 ps in the shift mode, its hold at FF
+6.004 ps in both, and the tile's figures of release 1.0.

Proofs of the survivors
-----------------------

The top's mutants item draws the same survivors as at release 1.0, top
mutants 16, 95 and 107, all in the tile's logic or in the collect unit.
``make mutant-induction`` proved each of the five survivors of both levels
(tile 8 and 94, top 16, 95 and 107) equivalent again on the RTL of
790561c, each invariant and step check passing in under a minute.

DRC draws of the top
--------------------

Seed 2 ran on p28 in the working tree's build, whose DEF equals the
clean clone's, at four jobs beside the release run. It passed the deck's
judged rules with no marker, as did the release run's default draw.
``make drc-windows`` counts 800 of the 2,752 windows drawn (29.1%): 635
of the 1,528 off the tiles (41.6%) and 165 of the 1,224 over them
(13.5%). The six draws of p27 do not count for p28.

What was not checked
--------------------

The DRC windows that no draw has reached, 1,952 of the top's 2,752 and 35
of the tile's 162 (``signoff/pending``). Figures that rest on the SRAMs'
typical-only views are estimates, and the drop at each tile placement is a
bound. No run shows the hazard that the fabric side's settle cycles after
a fabric reset guard against (testbench guide, Limits).
