Top: a new layout for the second RTL freeze (p28)
=================================================

The RTL of the top changed after release 1.0 for two repairs: sorted QR
takes a root below 8 units of 2^-4 as a zero pivot (609c2f7), and the core
keeps only a configuration sent after the fabric side saw ``core_ready``
rise, with ``STATUS.config_busy`` held until then (399de97, 790561c). The
tile's RTL did not change, and its layout (t13) was rebuilt to the same DEF.
The top was laid out anew from synthesis, since both repairs change its
netlist. This record holds the five runs that led to p28, which
``make signoff`` then signed off.

.. list-table:: Runs of the top on the new RTL
   :header-rows: 1

   * - Run
     - Commit of the flow
     - Setup, ps
     - Hold, ps
     - Port registers from their mean at SS, ps
     - Outcome
   * - p28a
     - 609c2f7 to 399de97
     - +23.1
     - -15.2 (FF)
     - 44.2 (sign-off's spread)
     - hold miss into ``u_tile_0``
   * - p28b
     - 85fc4d1
     - +36.1
     - +13.0
     - 134.1 (sign-off), 19 over 50
     - clocks check failed
   * - p28c
     - 7878c41
     - 
     - 
     - 68.8 (the flow's estimate)
     - stopped after the tree
   * - p28d
     - eed282d
     - +28.1
     - +11.4
     - 30.4 (``make check-clock-tree``)
     - plan's 30 ps missed
   * - p28
     - 14fa910
     - +25.8
     - +6.0
     - 18.9 (``make check-clock-tree``)
     - signed off

p28a: hold into the tiles
-------------------------

Sign-off's slack check of p28a failed hold at FF on 79 matrix inputs of
``u_tile_0``, by up to 15.2 ps, while the routed repair had ended at +5.6 ps
of hold on its own extraction with its 5 ps margin:

.. code-block:: text

   fail hold/func/FF: -0.015241 ns (at least 0), u_dispatch.tile_data[45]$_DFF_P_/QN to u_tile_0/in_data[45]; 79 of 24437 endpoints miss, by 0.3909 ns in all

The same path timed in the router's session reads +30.1 ps. The launch
clocks agree within 5.4 ps, but the tile's clock pin is reached at 182.4 ps
on the repair's extraction and at 231.7 ps on sign-off's. Every tile pin
differs by 49 to 51 ps at FF. The trunk's segments hold three times the
resistance and 0.6 times the capacitance in sign-off's SPEF (2,509 against
791 ohm and 25.2 against 40.6 fF on ``clock_trunk_1_net42529``), and timing
p28a on sign-off's SPEF in the router's session gives sign-off's arrivals,
so the difference lies in the extraction of the trunk's wide wires. Setting
the cut layers' resistance in the router's session changed nothing. Earlier
runs had the same gap, but their dispatch registers left hold into the
tiles more than 50 ps in the repair's view.

The repair's own constraints now give the tiles' clock pins 60 ps of hold
uncertainty, the clock's 10 ps and the 50 ps of the trunk (85fc4d1). Setup
into the tiles stays as the repair reads it, 50 ps pessimistic. In p28b
the repair read +13.7 ps of hold and sign-off +13.0 ps.

p28b to p28d: the port registers' own buffers
---------------------------------------------

Sign-off's clocks check of p28b failed the port balance at every corner:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.1341 ns (at most 0.05), u_cfg_core.pending$_SDFFE_PP0P_/CLK at 0.2964, mean 0.4305; 19 of 1193 port registers over

The tree step moves the ungated port registers up the top's tree, and gives
those that then see more than 50 ps of slew a buffer of their own, whose
cell and input net it chooses on the placement estimate. In p28b the three
port registers of ``u_cfg_core`` climbed six nets to ``clknet_3_0_0_clk``,
where they read 474 ps under 657 ps of slew, far from that net's other
sinks. Once buffered, every net from there up put them 100 ps or more
early, and only nets upward were tried. The search also judged each try by
the spread of all port registers, which that group decided, so the other
buffers' tries tied and the least slew took nets 70 to 100 ps early. Before
the buffers the port registers lay 35.4 ps from their mean in the estimate,
and after them 112.9 ps.

Commit 7878c41 lets each buffer also try the nets that its registers passed
on the climb. p28c still ended 68.8 ps from the mean in the estimate, since
the tie remained, and was stopped after the tree. Commit eed282d judges each
buffer by its own registers' distance from the mean: p28d ended 24.5 ps from
it in the estimate and passed sign-off's slack, clocks and electrical
checks, but ``make check-clock-tree`` found ``u_mat_in.out_valid`` 30.4 ps
after the mean at SS, against the plan's 30 ps (22.2 ps at TT, 25.1 ps at
FF).

The estimate itself was at fault. Against p28d's routed wires it read the
group of ``u_cfg_core`` 24 ps late and ``out_valid`` 6 ps early. The
routed repair's extraction read both within 2.3 ps of sign-off:

.. list-table:: Distance from the port registers' mean at SS, p28d, ps
   :header-rows: 1

   * - Registers
     - Placement estimate
     - Routed repair's extraction
     - Sign-off's SPEF
   * - ``u_mat_in.out_valid``
     - +24.5
     - +30.2
     - +31.9
   * - ``u_cfg_core`` (3)
     - 0
     - -23.2
     - -25.5

So the routed repair now chooses each own buffer again on routed wires
(948b171, 14fa910). A buffer whose registers lie more than 20 ps from the
mean tries each of the six cells on each net that the tree step recorded
for it, in a trial that is routed, extracted and then undone, and keeps the
pair nearest the mean whose slew stays within 50 ps and which costs no
setup, hold or routing marker below the repair's margins. In p28 it moved
two of the five buffers:

.. code-block:: text

   [INFO FLW-9184] port registers 30.2 ps from their mean on routed wires; setup 22.106903076171875, hold 12.233001708984375, 0 markers
   [INFO FLW-9188] clkbuf_early_242077: registers from 30.2 to 17.4 ps from the mean, as BUFx8_ASAP7_75t_SL on clknet_leaf_38_clk
   [INFO FLW-9188] clkbuf_early_442079: registers from 23.3 to 0.5 ps from the mean, as BUFx12f_ASAP7_75t_SL on clknet_leaf_31_clk
   [INFO FLW-9189] port registers 20.5 ps from their mean after the choice

Five of the six cells of ``out_valid``'s buffer on ``clknet_leaf_38_clk``
were refused, because they left hold below the repair's 5 ps margin. The
choice took hold from +12.2 to +6.9 ps in the repair's view. Its 82 trials
took about 9 minutes of the route stage.

p28 in sign-off
---------------

p28 passed the whole sign-off in ``make signoff`` with the release bars
from a fresh clone of 4b0d58f, on the same DEF as the working tree's build
(run record "Release 1.1"). Every project check passed there.

.. list-table:: p27 and p28 in sign-off and the project's checks
   :header-rows: 1

   * - Figure
     - p27
     - p28
   * - setup, worst of both modes and every corner
     - +39.7 ps
     - +25.8 ps
   * - hold, worst
     - +12.5 ps
     - +6.0 ps
   * - standard cells, cell area
     - 105,940, 13,492.6 um2
     - 102,729, 13,318.2 um2
   * - synthesized cells
     - 54,802
     - 54,499
   * - wire
     - 1,928.8 mm
     - 1,938.7 mm
   * - power at the workload
     - 175.81 mW
     - 175.30 mW
   * - port registers from their mean, SS / TT / FF
     - 24.2 / 16.4 / 16.1 ps
     - 18.9 / 22.2 / 25.2 ps
   * - insertion at SS with the derate; skew at SS
     - 481.4 ps; 52.6 ps
     - 483.1 ps; 53.0 ps
   * - tile pins at SS, spread
     - 274.3 ps, 16.1 ps
     - 276.0 ps, 16.8 ps
   * - flat timing: setup (func, SS), hold (func, FF)
     - +39.1 ps, +10.6 ps
     - +25.5 ps, +5.9 ps
   * - SLVT share
     - 14.8%
     - 12.7%
   * - IR, worst tile placement (bound) and the top's own cells
     - 2.90%, 1.20%
     - 2.90%, 1.20%

Setup fell by 13.9 ps and hold by 6.5 ps against p27. The worst hold,
+6.0 ps at FF, runs from ``u_mat_in.out_valid``, whose clock the choice on
routed wires brought earlier, to ``u_sqrd.valid_a[0]``, and the repair had
held it to its 5 ps margin.

.. image:: ../doc/images/anemone_lra_routed_p28.png
   :width: 600
   :alt: routed top p28

What was not checked: the power and IR of p28a to p28d, which ran only the
slack, clocks and electrical checks, and the routed wires of p28c, which
was stopped after the tree.
