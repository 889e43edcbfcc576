Top: a new layout for the reset masks (p29)
============================================

With ``hclk`` stopped at power-up and ``rst_n`` released first, the
fabric side's ``ready_seen`` and its synchronizer of ``core_ready`` keep
their power-up values until ``hclk`` runs. Where they start at 1, the core
raised ``core_ready`` without the fabric side having seen it low, the
counter copies were never cleared, and the first counter reads after the
release of ``hresetn`` returned power-up values. Commit 95845e6 masks each
side's handshake outputs with its own reset pin at the top level
(Top level, Crossings). The change is in the top's own logic, so the tile
stayed as released (t13), and the top was laid out anew from synthesis as
p29 with the flow of release 1.1.

The layout
----------

p29 ran through the whole flow at eight threads in about 13 minutes, with
no change to the floorplan, the tree or the repair. The routed repair
started from the usual small misses and closed them:

.. code-block:: text

   == before the repair
   worst slack max 6.25
   worst slack min -1.04
   == after the repair
   worst slack max 21.81
   worst slack min 14.26

The choice of the port registers' own buffers on routed wires moved one of
two buffers:

.. code-block:: text

   [INFO FLW-9184] port registers 23.1 ps from their mean on routed wires; setup 21.74359130859375, hold 14.263397216796875, 0 markers
   [INFO FLW-9188] clkbuf_early_046037: registers from 23.1 to 18.8 ps from the mean, as BUFx8_ASAP7_75t_SL on clknet_11_2_0_clk
   [INFO FLW-9185] clkbuf_early_146038: 14 registers 4.4 ps from the mean, kept
   [INFO FLW-9189] port registers 18.8 ps from their mean after the choice

Sign-off's crossings check
--------------------------

A run of sign-off on p29 in the working tree with ``--only
timing,crossings`` passed every timing check but failed crossings:

.. code-block:: text

   fail unlisted/func: 3 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_status_core.u_req_sync.meta (clk).

The constraints give ``hresetn`` a false path to ``clk``, with its reason,
because its fall may land at any edge of the core's synchronizers and its
rise changes no masked signal. Sign-off then takes the pin as an
asynchronous input into those three first stages. The top's configuration
now lists it as a reset into them (847bf9e), and the rst_n entry names its
new paths into the fabric side's synchronizers.

Figures
-------

The sign-off figures below come from the working tree's runs on p29 with
``--only timing,crossings`` and with ``--record --only
timing,size,placement,routing``, which renewed the top's rows of
``runs/signoff.csv`` (power kept release 1.1's row). The project's clock and
flat timing checks read those runs' netlists and parasitics, with the tile's
from a ``--only timing`` run of t13 (``make check-clock-tree
check-flat-timing SIGNOFF_OUT=...``).

.. list-table:: p28 and p29
   :header-rows: 1

   * - Figure
     - p28 (release 1.1)
     - p29
   * - setup, worst of both modes and every corner
     - +25.8 ps
     - +26.0 ps
   * - hold, worst
     - +6.0 ps
     - +13.4 ps
   * - cell area of the top's own cells
     - 13,318.2 um2
     - 13,600.0 um2
   * - synthesized cells
     - 54,499
     - 54,502
   * - wire
     - 1,938.7 mm
     - 1,959.8 mm
   * - timing exceptions, endpoints they reach
     - 13, 1,901
     - 14, 1,919
   * - port registers from their mean, SS / TT / FF
     - 18.9 / 22.2 / 25.2 ps
     - 16.0 / 14.0 / 14.7 ps
   * - insertion at SS with the derate; skew at SS / TT / FF
     - 483.1 ps; 53.0 / 44.6 / 41.4 ps
     - 494.3 ps; 50.8 / 41.4 / 38.0 ps
   * - tile pins at SS, spread
     - 276.0 ps, 16.8 ps
     - 286.3 ps, 14.1 ps
   * - flat timing: setup (func, SS), hold (func, FF)
     - +25.5 ps, +5.9 ps
     - +27.8 ps, +10.6 ps
   * - power at the workload (release runs)
     - 175.30 mW
     - 175.76 mW
   * - SLVT share (release runs)
     - 12.7%
     - 22.4%
   * - IR, worst tile placement (bound) and the top's own cells
     - 2.90%, 1.20%
     - 2.90%, 1.19%

The extra exception is the new false path. The cell area grew by 2.1% and
the SLVT share by 9.7 points with no change to the flow, and the cause was
not studied. The share stays within the plan's 25%.
The tile's ``--only timing`` run gave release 1.1's figures exactly (setup
+44.4 ps, hold +12.5 ps).

p29 is signed off in ``make signoff`` with the release bars from a fresh
clone (run record "Release 1.2").

.. image:: ../doc/images/anemone_lra_routed_p29.png
   :width: 900
   :alt: routed top p29
