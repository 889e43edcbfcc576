Integration notes
=================

anemone-lra is delivered as one hard block, ``anemone_lra``, with the tile
``lra_tile`` hardened once and placed eight times inside it. This chapter
gives what you need to place and connect the block in the chip. The ports
and registers are specified in the interface chapter, and the supply in the
power grid chapter.

The figures below come from the whole sign-off runs of the tile (t13) and
the top (p29) in the release run, ``make signoff`` with the release bars of
commit 1db925c, unless a row names another run. The pin positions are those
of p29's abstract.

Outline
-------

The block is a rectangle of 855 x 315 um (``SIZE 855 BY 315`` in the
abstract, class ``BLOCK``), with its origin at the lower left corner. Every
coordinate in the documents counts from that corner in R0. The core lies
1.08 um inside the west and south edges, 1.098 um inside the east edge and
1.26 um inside the north edge. The outline follows from the tile's size, and
the floorplan chapter derives it again whenever the tile changes. Take the
outline from the abstract: the area that the timing models state
(86,156.9 um2) is not the outline's.

Pins
----

Every signal pin lies on the outline, on M4 or M6 on the west and east
edges and on M5 on the south edge. The north edge has none. The pin shapes
are 0.024 um wide and reach 0.084 um into the block on M4 and M5, and are
0.032 um wide and 0.069 um deep on M6. The placer orders the stream pins
along their edges by the cells they reach, so you read the exact position
of each pin from the abstract (``PIN`` and ``RECT`` of
``build/handoff/anemone_lra/anemone_lra.lef``, in um from the origin).

.. list-table:: Pins of p29 by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Place, um
   * - west
     - ``mat_valid``, ``mat_data[383:0]``, ``mat_tag[11:0]``, ``mat_last``,
       ``mat_ready``
     - 399
     - 241 on M4, 158 on M6
     - y = 88.1 to 182.6, ``mat_ready`` lowest
   * - east
     - ``res_valid``, ``res_data[371:0]``, ``res_last``, ``res_ready``
     - 375
     - 222 on M4, 153 on M6
     - y = 88.1 to 172.0, ``res_valid`` lowest
   * - south
     - ``clk``
     - 1
     - M5
     - x = 45.95
   * - south
     - ``rst_n``, ``hclk``
     - 2
     - M5
     - x = 416.08 and 417.08
   * - south
     - ``hresetn`` and the AHB-Lite ports, ``scan_en``, ``test_mode``,
       ``scan_in[16:0]``, ``scan_out[16:0]``
     - 123
     - M5
     - x = 377.1 to 457.0
   * - whole area
     - ``VDD``, ``VSS``
     - 268 and 264 shapes
     - M9
     - under the bumps (Power grid, Bumps)

The floorplan fixes ``clk``, ``hclk``, ``rst_n``, ``mat_ready`` and
``res_valid`` where the table gives them, and a range for each other group
(Floorplan, Pins). The stream pins may take y = 88.2 to 225.9 um and the
other south pins x = 377.1 to 457.1 um, so their order and positions can
change within those ranges in a later layout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Enters
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - south edge at x = 45.95 um, under the west channel
   * - ``hclk``
     - 200 to 400 MHz, asynchronous to ``clk``
     - 100 MHz
     - south edge at x = 417.08 um, near the AHB-Lite pins

The block's own trunk runs from the ``clk`` pin to the eight tiles, so you
drive ``clk`` from a point next to the pin. In p29 the tile clock pins see
the port 286.3 ps later at SS and the tiles' registers 494.3 ps later at SS
with the 5% late derate (``make check-clock-tree``). ``hclk`` has a small
tree of its own near the AHB-Lite pins. The 200 MHz floor keeps the
16-cycle low phase of ``core_ready`` after a core reset longer than a
leftover acknowledge, so that the fabric side cannot miss a core reset
(Top level, Core ready). Every crossing between the two clocks ends in a
synchronizer or a handshake inside the block.

Resets
------

Both resets are active low and reach their flip-flops as synchronous
resets, because no scan flip-flop of the kit has an asynchronous reset. Each
needs its clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
   * - ``rst_n``, core
     - at any time, and held low as long as the interface chapter requires
       (Interface, Resets). ``mat_ready`` and ``res_valid`` fall in the same
       cycle, through a combinational path from the pin
     - at any time, through a two-flop synchronizer, so the core leaves
       reset two ``clk`` cycles after ``rst_n`` rises
   * - ``hresetn``, fabric
     - synchronous to ``hclk``, and held low as long as the interface chapter
       requires (Interface, Resets)
     - synchronous to ``hclk`` within the AHB-Lite input budget, with no
       synchronizer, so that a transfer in the first cycle after the release
       is taken

The two resets need no order, and either clock may start after the other
side's reset has been released. The interface chapter gives when a clock may
stop (Interface, Resets). A side in reset shows the other side no request,
acknowledge or ready bit, and the second edge of ``hresetn`` lets the fabric
side's synchronizer of ``core_ready`` take the core's value before the first
transfer. A fabric reset alone leaves the core working on the configuration
that it holds, and sends the reset configuration (``CTRL.enable`` 1, ``DELTA``
0x300) to the core, which applies it at the next block boundary. After a core
reset, ``mat_ready`` stays low until the core has applied a configuration that
the fabric side sent after it saw ``core_ready`` rise, so the core needs
``hclk`` running and ``hresetn`` released before it accepts a matrix
(Interface, Resets). With ``hclk`` at 400 MHz, ``core_ready`` rises about
19 ns after ``rst_n`` is released (Top level, Core ready).

Test
----

Scan is full, with 17 chains. Chains 0 to 15 shift on ``clk``, each through
a segment of the top's flip-flops and then one of the tiles' chains, and
chain 16 carries only the ``hclk`` flip-flops. ASAP7's scan flip-flop has
an inverted output only, so each chain inverts at every stage. The longest
chain holds 4,000 flip-flops (p29, ``make check-scan-shift``).

.. list-table:: Test settings
   :header-rows: 1

   * - Signal
     - Function mode
     - Shift mode
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``clk``, ``hclk``
     - 1.0 GHz, up to 400 MHz
     - 100 MHz each
   * - ``rst_n``, ``hresetn``
     - as needed
     - held high in the project's shift check

Either of ``scan_en`` and ``test_mode`` holds every clock gate open. The
constraints hold both as constants in each mode, so they carry no timing of
their own, and no capture mode (``test_mode`` high with ``scan_en`` low) is
constrained or timed. No test patterns or fault coverage were produced.

Supply and routing
------------------

The block expects VDD and VSS bumps in a checkerboard on a 45 um array
over its whole area, centred at (22.5 + 45 i, 22.5 + 45 j) um from its
origin in R0, with VDD where i + j is even. The bump at each of the four
corners is therefore VDD. Each bump lands on M9 pin shapes of the block,
and the block has no shapes above M9. Peak power is 175.76 mW at TT, 251 mA
at 0.7 V, an estimate (Power grid, Results).

Inside the block, signals route on M1 to M7 and M8 and M9 carry power only.
The abstract blocks M1 to M9 and the threshold layers over the whole
outline, so no chip wire, cell or via may lie over the block. You reach
every signal pin from outside the outline, on the pin's own layer.

Port budgets
------------

The block is closed against the budgets below, in both modes. They count
from the mean clock arrival at the block's port registers, which the SDC
names as one register's clock pin (``-reference_pin``), and not from the
clock pin. The outside column is the share of the chip. In the chip, time
the ports with the timing models, whose arcs count from the clock pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, max
     - Min
   * - ``mat_valid``, ``mat_data``, ``mat_tag``, ``mat_last``,
       ``res_ready`` in
     - ``clk``
     - 450 ps
     - 0
   * - ``mat_ready``, ``res_valid``, ``res_data``, ``res_last`` out
     - ``clk``
     - 500 ps
     - 0
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready`` in
     - ``hclk``
     - 1,100 ps
     - 0
   * - ``hreadyout``, ``hresp``, ``hrdata`` out
     - ``hclk``
     - 1,100 ps
     - 0
   * - ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - ``clk``
     - 200 ps
     - 0
   * - ``scan_in[16]`` in, ``scan_out[16]`` out
     - ``hclk``
     - 200 ps
     - 0
   * - ``rst_n``
     - none
     - 1 ns from the pin to any endpoint, no hold check
     -

Every input is timed with a ``BUFx2_ASAP7_75t_L`` driver and every output
with a 5 fF load. The path from ``rst_n`` to ``mat_ready`` and
``res_valid`` is combinational, so that both fall in the cycle in which the
reset is asserted. The floorplan places ``rst_n`` so that both outputs fall
within 500 ps of it, which leaves the chip the 500 ps of their budget
(Floorplan, Pins). In the
function mode the clocks carry 30 ps of setup uncertainty on ``clk`` and
75 ps on ``hclk``, 10 ps of hold uncertainty on both, and a derate of 5%
each way on cells and wires, 10% on the SRAMs.

Hand-off views
--------------

Both levels passed their whole sign-off runs with the release bars, t13
(tile) and p29 (top), in ``make signoff`` of commit 1db925c, which also met
every target of the plan that sign-off does not measure. You collect the views of both levels with
``make handoff`` after ``make signoff`` in the same clone. It copies them
into ``build/handoff/LEVEL/`` and fails when any is missing, when a level's
last sign-off run did not pass, or when a GDS or a tile view differs from
the one that sign-off read. The views are build outputs and are not
committed. The release's views were collected by ``make handoff`` in the
clone of that run, and the hand-off check figures below are theirs.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/LEVEL/``
     - Built by
     - From
   * - Layout
     - ``LEVEL.gds``
     - ``make DESIGN=LEVEL finish``, GDS merge
     - the routed layout, as the level's sign-off read it
   * - Netlist
     - ``LEVEL.v``
     - ``make signoff``, the layout export of the level's sign-off run
     - the sign-off run
   * - Parasitics at SS, TT and FF
     - ``LEVEL.SS.spef``, ``LEVEL.TT.spef``, ``LEVEL.FF.spef``
     - ``make signoff``, the extraction of the level's sign-off run
     - the sign-off run
   * - Constraints of the function and shift modes
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``make signoff``, the timing step at SS, and ``make handoff``, which
       restates the times in ps
     - the sign-off run
   * - Abstract
     - ``LEVEL.lef``
     - ``make DESIGN=LEVEL views``, the slow session
     - the routed layout
   * - Timing models at SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``make DESIGN=LEVEL views``, one session for each corner
     - the routed layout and the router's own parasitics

``make signoff`` runs ``make DESIGN=LEVEL finish views`` for each level
before its sign-off, so all views of a level come from the same routed
layout. The top's sign-off reads the tile's GDS, abstract and timing
models, which ``make handoff`` compares. The top's own abstract and timing
models are not read by any sign-off, so nothing compares them.

The six SRAMs are the platform's ``fakeram7_256x256`` and
``fakeram_256x128``, whose abstracts and typical Liberty views the hand-off
does not copy. They have no layout. The top's GDS holds them as empty cells
of those names, so the chip's layout must supply a macro of the same name,
outline and pins in each before its DRC and LVS.

What the timing models leave out
--------------------------------

Each timing model is written in a session of its own from the function mode
without its input drivers. The top's session reads the tile's model of the
same corner and the SRAMs' typical view, which is the only one they have.
The models hold only the arcs at the ports, so the paths between registers
inside a level, and every path inside the tiles, are not in them and stand
only in the sign-off runs. They hold no shift-mode arcs. They time the
routed wires with the router's own extraction, while sign-off times them on
its own SPEF, which is the one handed off. Any SRAM delay in the top's
models is the typical one under the 10% derate of the constraints, at every
corner.

The constraints are the SDC that sign-off read at SS, with every name
resolved. The port budgets count from the clock arrival at one register's
clock pin (``-reference_pin``), the one that sign-off took for the mean
arrival at SS. At FF sign-off takes another register, but the worst setup
and hold slack of the function mode at FF came out the same within 1 fs
with either register in t13 and p26. Sign-off writes this SDC in ns, but a
timer that reads the ASAP7 Liberty first works in ps, so ``make handoff``
writes it again in ps and fF, headed by ``set_units``. It reads in any
timer with no other file. ``make check-handoff`` times each SDC in OpenSTA
alone on the sign-off netlist and SPEF and compares the worst setup slack
at SS and the worst hold slack at FF with sign-off's. In the release run all
eight figures agree with sign-off's to the femtosecond.

OpenSTA passes no rising edge through the kit's ICG cell while its SE pin
is held at 1, which would leave every register behind a clock gate untimed
in the shift mode, and every port whose budget counts from such a register.
The shift-mode SDC therefore holds ``scan_en`` and ``test_mode`` at 1 on the
SE pins of the scan flip-flops and on the tiles' pins of those names rather
than on the ports, so that the gates' SE pins see the controls only through
logic. If you hold the ports at 1 in your own constraints, expect the same
gap in OpenSTA. In the release run every figure of ``make check-handoff``
equals sign-off's (run record "Release 1.1").

Estimates and what was not checked
----------------------------------

The following figures are estimates:

- Every path that touches an SRAM, since the SRAMs have a typical view only.
- Peak power, and every static drop of the top, which rest on the SRAMs'
  typical views and on the fixed SRAM power that sign-off adds to them
  (Power grid, Peak power).
- The drop at each tile placement, which is in addition a bound and not a
  solve.

Sign-off did not check the following, and no figure covers them:

- Design rules outside the drawn windows. The deck has drawn 28.6% of the
  top's 10 um windows (p29, two draws; 41.3% off the tiles and 12.8% over
  them) and 78.4% of the tile's (t13, six draws), with no marker in a
  judged rule, and the rules that stock blocks break too are not judged.
- Devices. ASAP7 has no LVS deck, so sign-off traced the metal and vias of
  the GDS to the cells' pins and took the SRAMs as their LEF pins.
- Antenna rules, which the kit does not have.
- Noise and crosstalk, which neither the flow nor sign-off judges.
- Dynamic drop, electromigration and the resistance of the bumps and the
  package (Power grid, Estimates and what was not analysed).
- Timing at SS and FF of the SRAMs themselves, and power at SS and FF.

The open items of the design stand in the status of the README
(anemone-lra, Status).
