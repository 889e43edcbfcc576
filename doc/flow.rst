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
       asks for it (at the top also the choice of the port registers' own
       clock buffers on the routed wires), and filler cells
     - ``orfs/results/.../5_route.odb``
   * - ``finish``
     - metal fill, the final report and the GDS
     - ``DESIGN.final.def``, ``DESIGN.final.v``, ``DESIGN.gds``
   * - ``views``
     - the abstract and one timing view per corner, each written in a
       session of its own from the function mode without input drivers,
       at the top with the tile's and the SRAMs' views of the same corner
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
miss is put back.

At the top the repair at global route runs without the router's buffering
against crosstalk, which no limit of the specification asks for and which
sign-off does not judge. Only M7 crosses the tiles, so that buffering took
most nets of the spine (43,167 buffers in p26) and cost some 490 ps of setup
that the repair then had to win back, with a result that swung by 200 ps
between trees that differed in two buffers (record "Top: the repair buffers
at global route"). ``make report-instances`` sorts a layout's cells by the
step that made them and by where they stand.

``make signoff`` builds both levels to GDS, runs the sign-off command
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

Closure record
--------------

The tile passed sign-off in run t13 and the top in runs p26 to p29, p28 on
the RTL of the second freeze and p29 on that of the third. The table below lists the classes
of violation that both levels met on the way, from the first routed runs
(t08 and p08) to those sign-off runs, each with its cause,
the change that cleared it, the commit of that change and the runs before
and after it. A figure belongs to the run named beside it. Where neither the
run records nor the commit history name a commit, the table says "not
recorded". Trials that were dropped (p10, p11, p16, p26a and p28c) left the
flow as it was and have no row of their own. The last five rows came after
p26. For the reports
behind a row, you can read the run records in ``runs/``, where
``runs/runs.csv`` lists every run.

.. list-table::
   :header-rows: 1
   :widths: 6 12 34 28 10 6 6

   * - Level
     - Class
     - Cause
     - Fix
     - Commit
     - Before
     - After
   * - tile
     - clock slew
     - The tree builder filled leaves with up to 63 sinks (95.5 ps at TT in
       t08, against 60 ps), and x4 leaf buffers still gave 65.1 ps in t09.
     - Leaves hold at most 24 sinks within 20 um, leaf buffers are x8 or
       larger, and the slew aim is 45 ps at SS.
     - 8f18015
     - t08, t09
     - t11
   * - tile
     - IR drop
     - M6 pairs 10.8 um apart over the port band dropped 0.70% at two leaf
       buffers in t08, and rails fed by M5 straps 5.4 um apart still dropped
       0.64% at the branch buffers in t09, against 0.6%.
     - M6 pairs every 5.4 um over the port band and M5 straps every 2.7 um.
       The tile's sign-off feeds each rail at the crossings of the top's M7
       straps.
     - 8f18015, 7365f40
     - t08, t09
     - t11
   * - tile
     - record row
     - Sign-off had no record row of the tile's figures (t08).
     - A sign-off run of t11 that records its figures wrote the first row.
     - d6091c5
     - t08
     - t11
   * - tile
     - utilization
     - The die was sized before the clock tree and hold buffers, which added
       less area than allowed for (50.3% after routing in t12, against 52%).
     - The die is 171.72 x 85.86 um, sized on the routed area of t12.
     - 5e05a15
     - t11, t12
     - t13
   * - top
     - setup
     - With the trunk on the port, the tree builder put the top's own sinks
       some 140 ps after the tiles' registers (-78.8 ps after repair in
       p08).
     - The trunk is held off the port while the builder runs and is joined
       to it again before repair.
     - 2b622a3
     - p08
     - p09
   * - top
     - setup
     - The input register's word gates opened on ``mat_valid``, which
       arrives 450 ps after the mean clock, and their enables missed by
       82 ps in p08.
     - The gates open whenever a slot could take a word.
     - 4a55356
     - p08
     - p09
   * - top
     - scan
     - ``scan_en`` into the ``hclk`` flip-flops fell under the 1,000 ps bound
       on crossings, which counts from the core clock's mean arrival after
       the tree (p08).
     - The flow's constraints give these paths ten core periods, as they do
       the other shift paths.
     - 2b622a3
     - p08
     - p09
   * - top
     - overflow
     - The repair at global route left 200 edges (p09) and 1,540 edges
       (p12) over the adjusted capacity, all with free tracks. The records
       give no cause.
     - None was needed, because detailed route ended with no violation in
       both runs.
     - none
     - p09, p12
     - p09, p12
   * - top
     - setup
     - Four registers of sorted QR's reciprocal missed by 21.2 ps in p09,
       about 30 ps of it the late derate on clock branches that part 178 ps
       from the port. In p12, 57 bits of the collect bus missed by up to
       51.6 ps (flow's parasitics) behind hold buffers that the repair had
       placed after the grant's OR.
     - Timing is repaired on the routed database, with extraction and
       routing after each round.
     - e72e350, 3328a34
     - p09, p12
     - p13
   * - top
     - hold
     - The scan inputs of the same reciprocal registers missed by 19.7 ps at
       SS and 7.8 ps at FF in p09, and p12 read -4.8 ps at SS in the
       router's extraction.
     - The same repair on the routed database (+9.1 ps at FF in p13's
       sign-off).
     - e72e350, 3328a34
     - p09, p12
     - p13
   * - top
     - electrical limits
     - The routed repair found limits broken on 296 pins of p12's routed
       database. The records give no cause.
     - The same repair left 3, and sign-off's electrical check passed on
       p13.
     - e72e350, 3328a34
     - p12
     - p13
   * - top
     - setup
     - With the tile's own views, ``out_valid`` changes 290 to 311 ps after
       the tile pin, so the collect unit's gate, which opened on the tiles'
       valid flags, missed by 92 ps after placement repair (p12).
     - The gate opens whenever the result buffer has space.
     - 1fed45f
     - p12, before the change
     - p12
   * - top
     - sign-off configuration
     - Structure, crossings and equivalence failed in p12 on the unread AHB
       inputs, the crossings between ``clk`` and ``hclk`` and of the core
       reset, and the scan stitched after synthesis, which the top's sign-off
       configuration did not list.
     - The configuration lists them, and the comparison holds ``scan_en``
       at 0 with the tiles' scan inputs low.
     - 2296a14
     - p12
     - p13
   * - top
     - scan
     - The function mode timed setup from the scan inputs (-176.8 ps in p12)
       and into the tiles' scan inputs (-3.0 ps in p13), paths that no
       flip-flop takes with ``scan_en`` low.
     - The function mode has no setup check on these paths, in sign-off and
       in the flat reading.
     - 37ead24, fe4dc65, c4f4798
     - p12, p13
     - p17
   * - top
     - gate-level runs
     - The tile's 24-cycle phase assertion fired at the first clock edge from
       a start of ones or random values, while the tile's registered reset
       was still high (p13).
     - The tile's phase checks are armed by the first reset.
     - d16edfd
     - p13
     - p15
   * - top
     - synthesized cells
     - Synthesis on the tile's own views counted 57,052 cells in p12,
       against 57,000.
     - The target is judged on sign-off's own count, 54,743 cells in p13,
       which its size check passed.
     - not recorded
     - p12
     - p13
   * - top
     - setup
     - The dispatch word's registers were clocked 260 ps behind the tile
       pins, so the word missed at the matrix inputs of ``u_tile_7`` and
       ``u_tile_3`` by up to 32.8 ps after the routed repair (p14).
     - After the tree, the word's clock gate moves up the top's tree, 43.4 ps
       sooner in p17.
     - e382e3a
     - p14, p15, p16
     - p17
   * - top
     - setup
     - The routed repair's own extraction read 15 ps better than sign-off's
       on the west tiles' results into the collect unit (-6.4 ps from
       ``u_tile_4`` in p17's sign-off).
     - The routed repair keeps 20 ps of setup in hand.
     - 5fa9785
     - p17
     - p18
   * - top
     - scan
     - The flow's constraints gave the scan outputs ten periods, where
       sign-off's function mode gives them one (-8.3 ps on two scan outputs
       in p17).
     - The routed repair times the scan outputs of ``clk`` at one period.
     - 5fa9785
     - p17
     - p18
   * - top
     - DRC markers
     - The routing item had not reported after an hour in p18's first whole
       run, and the 184 markers of its first strips, most of them on
       end-of-line rules, moved with the grid of the check.
     - No change of the layout was needed. With four times the tools'
       time-outs the item passed all five of its items.
     - c4a47dc
     - p18, first run
     - p18, complete run
   * - top
     - M9 width
     - The grid's 11.9 um M9 straps and 15 um bump landings broke the
       deck's 2 um maximum width (M9.W.5, 127 markers in 576 of 2,880
       windows in p18).
     - The M9 straps and the landings are drawn as strips of 2 um.
     - 5e05a15
     - p18
     - p24
   * - top
     - tile clock pins
     - The trunk's rule asked for twice the least width, which the layers'
       tables of widths lack, so the router kept the least width (312.8 ps in
       p18, against 300 ps).
     - The trunk's rule takes 0.16 um on M6 and M7 from those tables, and
       clock nets that reach no register or macro route on M6 and M7.
     - 5e05a15
     - p18
     - p24
   * - top
     - setup
     - The wide trunk brought the tiles' registers 38 ps sooner against the
       top's own tree, so the dispatch word missed at ``u_tile_7`` again
       (-44.4 ps in p19, -33.3 ps in p20).
     - The word's clock gate aims at 150 ps sooner.
     - 5e05a15
     - p19, p20
     - p21
   * - top
     - port-register balance
     - The tree builder does not balance gated branches, so the registers
       behind the matrix input's two clock gates came about 60 ps after the
       output's (48.5 ps from the mean in p21, flow's parasitics). The
       ungated port registers at both ends then lay 59 ps apart on the tree
       (30.1 ps in p22).
     - The input's gates move 40 ps up the tree, and its 20 ungated port
       registers hang one level higher.
     - 5e05a15
     - p21, p22
     - p23
   * - top
     - clock slew
     - Fifteen port registers that the flow moves up the tree hung on the
       net of a BUFx4f that already drove seven leaf buffers, and four more
       on a BUFx8 (96.5 ps at TT on 16 clock pins in p24's sign-off, against
       60 ps).
     - Registers moved onto one net whose slew passes 50 ps at SS get a
       BUFx12f of their own at their centroid.
     - 003472a
     - p24
     - p25
   * - top
     - port-register balance
     - The two buffers added against the clock slew stayed on the nets that
       their 19 registers had climbed to, so their own delay came on top
       (49.0 ps at SS and 33.5 ps at TT in p25).
     - Each buffer tries six cells on its net and up to three nets above,
       and keeps the pair that brings the port registers nearest their mean
       within the slew bound.
     - 0b1a38d
     - p25
     - p26
   * - top
     - SLVT share
     - The slew and load repair (14,372 buffers) and the setup repair
       (11,275) took SLVT cells, most of them off the critical paths (25.2%
       in p25, against 25%).
     - After the routed repair, SLVT cells with 60 ps of setup slack take
       their LVT twin until at most 24% are SLVT. p26 came to 22.1% before
       that step, so it swapped no cell there.
     - 9388221, 096a24e
     - p25
     - p26
   * - top
     - repair buffers at global route
     - The router buffered the nets that run into or over the tiles against
       crosstalk (43,167 buffers at p26's first global-route repair, setup
       from -80 to -567 ps).
     - The repair at global route runs without that buffering.
     - 3cb2f68, with the tools hook 355a99f
     - p26
     - p27
   * - top
     - hold
     - The routed repair's extraction reads the clock trunk to the tile pins
       about 50 ps faster than sign-off's at FF (182 against 232 ps at
       ``u_tile_0``), so 79 matrix inputs of ``u_tile_0`` read +5.6 ps of hold
       in the repair and -15.2 ps in sign-off (p28a).
     - The repair's constraints give the tiles' clock pins 60 ps of hold
       uncertainty, the clock's 10 ps and that 50 ps.
     - 85fc4d1
     - p28a
     - p28b
   * - top
     - port registers
     - The three port registers of ``u_cfg_core`` climbed six nets of the
       tree, where they read late from their own slew, and their own buffer
       put them 100 ps or more early on every net from there up (134 ps at
       SS in p28b). The search, judged by the spread of all port registers,
       left the other buffers' tries tied, and the least slew took nets 70
       to 100 ps early.
     - Each own buffer also tries the nets that its registers passed on the
       climb, and is judged by its own registers' distance from the mean.
     - 7878c41, eed282d
     - p28b
     - p28d
   * - top
     - port registers
     - The placement estimate read ``u_cfg_core``'s group 24 ps late and
       ``u_mat_in.out_valid`` 6 ps early against the routed wires, so
       ``out_valid`` came 30.4 ps after the port registers' mean at SS
       (p28d). The routed repair's extraction reads both within 2.3 ps of
       sign-off.
     - The routed repair chooses each own buffer again on routed wires, by
       trial, where its registers lie more than 20 ps from the mean.
     - 14fa910, with the tools hook 948b171
     - p28d
     - p28
   * - top
     - crossings
     - The masks of the handshakes with the reset pins made ``hresetn``,
       which has a false path to ``clk``, an asynchronous input into three
       of the core's synchronizers, and sign-off found no entry for it
       (p29, first run).
     - The top's sign-off configuration lists ``hresetn`` as a reset into
       those three first stages, with its reason.
     - 847bf9e
     - p29
     - p29
