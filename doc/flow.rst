Flow
====

The tile (``lra_tile``) is built as a hardened block and placed eight times
at the top. Its flow takes the RTL through synthesis, a floorplan with its
pins, taps and power grid, scan insertion, placement and a first timing
repair, and it checks the result against the RTL and against the floorplan
targets below. Clock tree, routing and the views for the top follow as later
stages. The tools that run each step are listed in "Tools", section "Steps", in the tools folder. The
flow scripts themselves use only OpenROAD's commands and the variables of the
OpenROAD flow scripts.

Running the flow
----------------

Every stage is a make target. Pick the level with ``DESIGN`` (``lra_tile`` by
default, ``anemone_lra`` for the top). A stage is redone when the content of
its inputs changes (RTL, constraints, scripts, settings and tool versions),
not their dates, so you can touch files freely.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Result under ``build/DESIGN/``
   * - ``synth``
     - synthesis at SS with the flow's constraints
     - ``synth/DESIGN.v`` and its reports
   * - ``floorplan``
     - die, rows, scan swap, taps, Givens fences and power grid
     - ``orfs/results/.../2_floorplan.odb``
   * - ``place``
     - placement, scan stitching, pins, timing repair and the placement
       checks
     - ``DESIGN.placed.def``, ``DESIGN.placed.v``
   * - ``timing``
     - the placed layout at SS in the function mode
     - ``timing.txt``
   * - ``equivalence``
     - the placed netlist against the RTL
     - ``equivalence/rtl/check.log``
   * - ``early``
     - early sign-off of constraints and taps
     - ``build/signoff/DESIGN.early``
   * - ``check-floorplan``
     - the floorplan and scan check
     - printed
   * - ``picture``
     - a picture of the placed layout
     - ``images/DESIGN.placed.png``
   * - ``cts``
     - clock tree, then setup and hold repair at SS and FF together on the
       propagated clocks, with the constraints read again
     - ``orfs/results/.../4_cts.odb``
   * - ``grt``
     - global route and repair on its parasitics
     - ``orfs/results/.../5_1_grt.odb``
   * - ``route``
     - detailed route, the repair on the routed database where the level
       asks for it, and filler cells
     - ``orfs/results/.../5_route.odb``
   * - ``finish``
     - metal fill, the final report and the GDS
     - ``DESIGN.final.def``, ``DESIGN.final.v``, ``DESIGN.gds``
   * - ``views``
     - the abstract and one timing view per corner, each written in a
       session of its own from the function mode without input drivers
     - ``views/``
   * - ``picture-final``
     - a picture of the routed layout
     - ``images/DESIGN.final.png``
   * - ``ci``
     - everything that CI runs, for both levels
     -

Threads are set with ``NUM_CORES`` (4 by default), and ``BUILD`` moves the
whole tree elsewhere, for example to keep a trial run apart. Each level keeps
the settings of the stages from the clock tree on in
``flow/LEVEL/closure/STAGE.mk``, and the hooks that both levels share lie in
``flow/common/closure/``. A level with ``closure/eco.mk`` gets a timing
repair on its routed database before the filler cells, with the router
extracting and routing again after each round, and the margins set in that
file. Its ``ECO_VT_RECOVER`` names a script that runs on the repaired wires
in the same session: at the top, SLVT cells with at least 60 ps of setup
slack take their LVT twin, which has the same outline and pins, until at
most 24% of the standard cells are SLVT, a point under the plan's 25%
because the final layout is counted again. A batch that brings the worst
setup slack under the repair's 20 ps margin, lowers hold or adds a limit
miss is put back. ``make signoff`` builds both levels to GDS, runs the sign-off command
on each, the tile first, and then the project's checks, and ``make handoff``
collects GDS, LEF, Liberty, netlist, SPEF and SDC of the last sign-off runs in
``build/handoff/``.

Tile floorplan
--------------

The die is sized in run t13 on the routed area of run t12. Synthesis gives
6,362 um2 of cells and the swap to scan flip-flops adds 497 um2. Repair,
hold buffers and the clock tree brought the routed tile of run t12 to
7,416 um2, 50.3% of its core of 14,743 um2, so 52% utilization asks for a
core of 14,262 um2. The largest core of a die of exactly 2:1 within that
area is the one below, where 7,416 um2 come to 52.3%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core
     - 3,140 sites by 310 rows, 169.56 x 83.70 um (14,192 um2)
   * - Margin between core and die
     - 1.08 um (four rows) on every side
   * - Die
     - 171.72 x 85.86 um, exactly 2:1
   * - Utilization after routing
     - 52.2% (run t13), against 50.3% on the 174.96 x 87.48 um die of
       run t12

.. figure:: images/lra_tile_placed.png

   The placed tile: the Givens band under the dense M6 straps in the north,
   the port band and its pins in the south.

The margin keeps cells clear of the die's edge, so that the pins and the ends
of the supply straps have room. The die grew from the 126 x 63 um of the
first estimate because the tile's logic came out at 1.6 times the estimated
4,100 um2.

All 650 signal pins are on the south edge on M5, at least two tracks apart.
``clk`` is fixed at the middle of that edge, under the tap of the top's
clock tree, and the placer orders the other pins by the positions of the
cells that they reach.

The south half of the core is the port band: the input and output registers,
the register file, load and unload. Placement puts them there without help.
The north band holds the Givens array, which placement alone put in either
order and partly in the middle of the tile. Each of its four cells therefore
gets a fence at the north edge of the core, from west to east: the boundary
cell, then rotation cells 1, 2 and 3. Each fence is as wide as the cell's
share of the array's area, and the band is as tall as the array's area
needs at the density of the whole core (about 46 um of the 84 um core). The
fences find the cells by name, because synthesis keeps the boundary and
rotation cell modules and their cells carry the instance path. Size
reduction and the phase engine settle between the bands.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Pitch
   * - M1, M2
     - rails along the rows, 0.018 um
     - every row
   * - M5
     - vertical straps, 0.12 um, VDD and VSS 0.072 um apart
     - 2.7 um
   * - M6, port band
     - horizontal straps, 0.288 um, VDD and VSS 0.096 um apart
     - 5.4 um
   * - M6, Givens band
     - as in the port band
     - 2.7 um

The M6 straps run the full width of the die and are the tile's supply pins.
They are at half the density over the port band, where the R and T buses
run, and twice as dense over the Givens array, which draws most of the
current. A pitch of 10.8 um over the port band dropped 0.70% at the clock
leaf buffers there (run t08), over the tile's share of 0.6%, and with 5.4 um
on M6 but M5 straps 5.4 um apart the rails still dropped 0.64% at the tree's
branch buffers (run t09). The
fences are made before the grid, and the dense straps start at the fences'
south edge. The
top's M7 straps cross every tile at a pitch that divides the tile pitch, so
every M6 pin is crossed at the same points in every placement. Where the top
joins M7 to these pins, its via arrays need ``-cut_pitch`` (see the closing
notes of the sign-off command on V6 spacing).

Clocking
--------

``clk`` enters at the middle of the south edge. Inside the tile the clock
passes the RTL's clock gates (the kit's ICG, with its test enable held open
in shift mode) and a tree that is built in the clock tree stage. The tile's
share of the clock plan is 240 ps of insertion at SS with the 5% late
derate, clock gate included, and 50 ps of skew between its registers. The
tree is built of SLVT buffers of x8 to x16 with a skew bound of 30 ps, leaves
of at most 24 sinks within 20 um and a slew aim of 45 ps at SS, and clock
wires are estimated as M5 before routing. On the 174.96 x 87.48 um die of
run t12, the routed tile reaches its registers in 208.9 ps at SS with the
late derate, with 41.6 ps of skew.

Constraints
-----------

The modes are ``func`` (``constraints/lra_tile_func.sdc``, 1.0 ns,
``scan_en`` and ``test_mode`` low) and ``shift``
(``constraints/lra_tile_shift.sdc``, 10 ns, both high). Both read
``constraints/lra_tile_common.sdc``, which holds the derates, the top's
driver (BUFx2_ASAP7_75t_L) and load (5 fF), and the port budgets. The flow
reads ``flow/lra_tile/flow.sdc``, which leaves ``scan_en`` and ``test_mode``
free at 1.0 ns, so that repair also sees the shift paths.

Port budgets count from the mean clock arrival at the tile's registers. They
follow from the top floorplan, where the spine lies up to about 300 um from
the far tile.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the tile
     - Max
     - Min
   * - ``in_valid``, ``in_data``, ``out_ready``, ``rst_n``, ``scan_in``
     - register in the spine, 60 ps, and 300 um of repeated wire, 240 ps
     - 320 ps
     - 0
   * - ``out_valid``, ``out_data``, ``in_ready``, ``scan_out``
     - 240 ps of wire, the grant's AND (35 ps), an OR over eight tiles
       (80 ps) and setup (30 ps)
     - 400 ps
     - 0
   * - ``scan_en``, ``test_mode`` (flow only)
     - test ports of the top and their trees
     - 500 ps
     - 0

The maxima include the 5% late derate. A minimum of zero means that the tile
holds its own inputs even when data arrive with the clock.

Scan
----

Scan is full. After the floorplan every DFFHQN flip-flop is rebuilt under its
own name as the SDFH scan flip-flop of the same size and flavor, with SE on
``scan_en``. After the first global placement the flip-flops are split at the
median x into two chains of equal length, one for each of ``scan_in[1:0]``
and ``scan_out[1:0]``. Each chain runs up and down columns of about 3 um, an
even number of them, so that it starts and ends near the south edge. The
RTL's ties on ``scan_out`` are removed as the chain takes the port. SDFH has
only an inverting output, so each chain inverts at every flip-flop.

Checks
------

The placement stage stops on an unconstrained endpoint or unclocked
register, a placement violation, an unplaced or loose macro, or a supply pin
without a net. The floorplan stage stops on a constraint that matches
nothing. ``make equivalence`` proves the placed netlist against the RTL in two
steps, with ``scan_en`` held low and ``scan_out`` left out: the placed
netlist against the synthesized one, register by register (seconds), and the
synthesized netlist against the RTL with the stages of synthesis as hints
(under 5 minutes on 4 threads). Synthesis leaves out the rewrites that are
hardest to prove, without which this step did not close in 30 minutes. Where the RTL reads past the end of an
array, which gives x, the second step lets the x stand for any value and
prints the places. Both steps leave out the checker's rule against glitches
on clocks and resets, which flags the tile's registered reset.

``make check-floorplan`` (``scripts/check_floorplan.tcl``) reads the placed
DEF and the flow's settings and holds them to the die and its 2:1 ratio,
the margins, the utilization band (44 to 52% after placement), the
orientation of any macro, the side and layer of every pin, ``clk`` at the
middle of the south edge, full-length M6 supply pins, the routing layers of
the limits (M6) and two scan chains of equal length from ``scan_in`` to
``scan_out`` that hold every scan flip-flop.

Continuous integration
----------------------

``.ci/run`` runs ``make ci``: design and bench sign-off of both levels, the
tile through placement, its equivalence check and early sign-off, early
sign-off of the top's synthesized netlist, and the floorplan check.
