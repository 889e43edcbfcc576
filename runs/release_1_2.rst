Release 1.2
===========

Release 1.2 is commit 1db925c. It carries the third RTL freeze (3325f8a),
whose repair masks each side's handshake outputs with its own reset pin
(95845e6, specification's RTL freeze), and the top's new layout p29 (run
record "Top: a new layout for the reset masks"). This record holds its
sign-off with the release bars and the checks that ran beside it.

Sign-off with the release bars
------------------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` ran from
a fresh clone of 1db925c from 22:41 UTC on 2026-12-23 to 00:47 UTC on
2026-12-24 and ended with exit 0, with a DRC draw of the top and a run of
``.ci/run`` beside it. It rebuilt the tile to the DEF of t13, since the
tile's RTL and flow did not change, and the top to the DEF of p29 in the
working tree's build. Both whole sign-off runs passed with the release
bars: the tile with 28 checks passed and the top with 30. The top's record
items passed, 16 of 16.

.. code-block:: text

   SIGNOFF PASS lra_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  crossings    7 of 7 items passed, 140 s
   PASS  mutants      2 of 2 items passed, 3365 s
   PASS  drc          3 of 3 items passed, 5916 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=13600 wire_length_um=1.9598e+06 power_mw=175.76 period_ns=1 setup_slack_ns=0.026029 hold_slack_ns=0.01345 ...
   SIGNOFF PASS anemone_lra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's record items compare with ``runs/signoff.csv``, whose top rows
come from sign-off runs of p29 in the working tree with ``--record``. The
power row kept release 1.1's 175.30 mW, within 2% of this run's
175.76 mW, and now holds this run's figure, taken from its report.

Every project check of ``make signoff`` passed in the same run. The
excerpts are in ``runs/excerpts/release_1_2_lra_tile.txt`` and
``runs/excerpts/release_1_2_anemone_lra.txt``.

.. list-table:: Project checks of the release run
   :header-rows: 1

   * - Check
     - Figures
   * - ``check-scan-shift``
     - tile 2 of 2 chains, top 17 of 17 (longest 4,000 flip-flops)
   * - ``check-slvt``
     - tile 8.9%, top 22.4%
   * - ``check-utilization``
     - tile 52.2%
   * - ``check-clock-tile``
     - 204.0 ps at SS; skew 38.1, 30.9, 28.5 ps
   * - ``check-clock-tree``
     - insertion 494.3 ps; skew 50.8, 41.4, 38.0 ps; tile pins 286.3 ps,
       spread 14.1 ps; port registers 16.0, 14.0, 14.7 ps
   * - ``check-flat-timing``
     - setup +27.8 ps (func, SS), hold +10.6 ps (func, FF)
   * - ``check-ir``
     - worst placement 2.90% (``u_tile_7``, VSS), top 1.04% (VDD) and
       1.19% (VSS)

The top's SLVT share rose from 12.7% in p28 to 22.4% with no change to the
flow. It stays within the 25% of the plan, and the cause was not studied.

``make handoff`` and ``make check-handoff`` then ran in the same clone
(00:57 to 01:03 UTC). Every hand-off SDC read in OpenSTA alone gave
sign-off's slack to the femtosecond: the top's setup at SS +26.029 ps in
the function mode and +108.360 ps in the shift mode, its hold at FF
+13.450 ps in both, and the tile's figures of release 1.1.

Mutants and proofs
------------------

The top's draw changed with the new expressions of 95845e6. The release
run counted 28 of 30 and 18 of 20 at the top, with survivors 16 and 27
over all modules and 95 and 107 in control logic, and 29 of 30 and 19 of
20 in the tile (survivors 8 and 94), against bars of 26 and 14. Mutant
27 is new: ``rst_n`` stuck at 1 in the mask of ``status_ack``. The
testbench guide (Survivors) gives the reason that no port shows it, which
is not a proof, and no test catches it. ``make mutant-induction`` proved
the other five survivors equivalent again in the working tree on the RTL
of 3325f8a, each in 32 to 79 s.

Other runs
----------

- DRC seed 2 ran on p29 in the working tree's build, whose DEF equals the
  clean clone's, at four jobs beside the release run. It passed the judged
  rules with no marker, as did the release run's default draw. ``make
  drc-windows`` counts 788 of the 2,752 windows drawn (28.6%): 631 of the
  1,528 off the tiles (41.3%) and 157 of the 1,224 over them (12.8%).
- ``.ci/run`` on a fresh clone of 1db925c with an empty HOME and
  ``NUM_CORES=3`` passed, ``make ci`` in 1,693 s.
- ``make DESIGN=anemone_lra check-reset-x`` on the RTL of 3325f8a in its
  own build folder: no control output unknown after reset, in the RTL and
  the synthesized netlist (1,612 samples each).

What was not checked
--------------------

The DRC windows that no draw has reached, 1,964 of the top's 2,752 and 35
of the tile's 162 (``signoff/pending``). Figures that rest on the SRAMs'
typical-only views are estimates, and the drop at each tile placement is a
bound. No run shows the hazard that the fabric side's settle cycles after
a fabric reset guard against, and no committed run holds ``hresetn`` at
its minimum of two edges (testbench guide, Limits). Top mutant 27 has
neither a test nor a proof.
