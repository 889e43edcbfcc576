Project checks
==============

Sign-off judges each level of anemone-lra on its own, so a few requirements
of the specification are left to scripts of the project: the state of the
handshakes after reset, the scan chains in simulation, the SLVT share, the
tile's utilization, the clock tree across the tiles and inside one tile,
setup and hold timed flat across both levels, the IR drop at each tile
placement, and the hand-off constraints in a timer of your own.

Each script prints its progress as it runs, one ``FIGURE key value`` line
for each figure it measures, a ``FAIL`` line for each miss, and ends with
``N passed, N failed``. It exits non-zero on a miss, and also when it cannot
run, for example when an input file is missing, a report line cannot be
read or a limit is not a number. Every missed figure is also printed under
``for the pending list:`` as a line that you can paste into
``signoff/pending``, with a key that has no colon (for example
``clock_skew_lra_tile_SS``), and the make target adds the same lines to
``NAME.pending`` under ``CHECK_OUT`` (``build/checks`` by default). A
target that times several corners or modes, one session each, ends with
``total: N passed, N failed`` over all of them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Measures
     - Target
   * - ``check-reset-x``
     - ``check_reset_x.py``
     - control outputs that are X after reset, in the RTL and the
       synthesized netlist
     - none
   * - ``check-scan-shift``
     - ``check_scan_shift.py``
     - every chain of the stitched netlist in shift mode
     - the pattern appears after exactly the chain's length
   * - ``check-slvt``
     - ``check_slvt_share.tcl``
     - share of SLVT cells in one level
     - at most 25%
   * - ``check-utilization``
     - ``check_utilization.tcl``
     - cells, taps and macros over the core area
     - 52% to the nearest point
   * - ``check-clock-tree``
     - ``check_clock_tree.tcl``
     - clock insertion and skew at the registers of all eight tiles, flat
       across the levels, at SS, TT and FF
     - insertion at most 595 ps at SS with a 5% late derate, skew at most
       100 ps at each corner
   * - ``check-clock-tile``
     - ``check_clock_tree.tcl``
     - the same inside one tile, timed alone
     - insertion at most 240 ps at SS with the late derate, skew at most
       50 ps at each corner
   * - ``check-flat-timing``
     - ``check_flat_timing.tcl``
     - setup and hold slack flat across the levels, in both modes at SS and
       FF
     - no negative slack
   * - ``check-ir``
     - ``check_ir_placements.py``
     - static drop of the top's own cells, and for each tile placement the
       top's drop raised by the tile's crossing-current ratio plus the
       tile's own, at 1.25 times peak power
     - at most 21 mV (3% of 0.7 V) on each rail
   * - ``check-handoff``
     - ``check_handoff.tcl``
     - worst setup slack at SS and hold slack at FF of each level and mode
       on the hand-off SDC, in OpenSTA alone
     - within 1 ps of sign-off's figure

The scripts are in ``scripts/`` and the targets in ``scripts/checks.mk``,
which the root Makefile includes. The simulator and the timer that they use
are named in ``tools/checks.mk``, except for the hand-off check, which runs
OpenSTA (``STA``, ``sta`` by default) as an integrator would. The two clock
checks and the flat timing share ``scripts/flat_levels.tcl``, which reads
the levels into the timer, and the hand-off check takes its helpers from
it.

Running the checks
------------------

You run the first four checks from the project's root for one level at a
time, chosen with ``DESIGN`` as for the flow::

    make DESIGN=lra_tile check-reset-x check-scan-shift check-slvt check-utilization
    make DESIGN=anemone_lra check-reset-x check-scan-shift check-slvt

The reset check brings the level's synthesis up to date first, and the scan
check its placement. The SLVT and utilization checks build nothing. The
clock, flat timing and IR checks read what sign-off writes after a whole run
of each level, so you run them once both levels are signed off::

    make check-clock-tile check-clock-tree check-flat-timing check-ir

The hand-off check reads ``build/handoff`` as well, so you run it after
``make handoff``::

    make handoff check-handoff

Each of these takes its inputs from variables, so you can point it at other
data, for example the flow's own output before sign-off. ``CORNER`` in a
parasitics path stands for ``SS``, ``TT`` or ``FF``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHECK_TOP_NETLIST``
     - ``build/signoff/anemone_lra/layout/final.v``
   * - ``CHECK_TOP_SPEF``
     - ``build/signoff/anemone_lra/parasitics/CORNER.spef``
   * - ``CHECK_TILE_NETLIST``
     - ``build/signoff/lra_tile/layout/final.v``
   * - ``CHECK_TILE_SPEF``
     - ``build/signoff/lra_tile/parasitics/CORNER.spef``
   * - ``CHECK_TILE_INSTANCES``
     - ``u_tile_0`` to ``u_tile_7``
   * - ``CLOCK_CORNERS``
     - ``SS TT FF``
   * - ``FLAT_MODES``, ``FLAT_CORNERS``
     - ``func shift``, ``SS FF``
   * - ``FLAT_REPORT``
     - ``build/signoff/anemone_lra/report.json``
   * - ``IR_TOP_DIR``, ``IR_TILE_DIR``
     - ``ir`` under each level's sign-off folder
   * - ``IR_TILE_REPORT``, ``IR_TILE_DEF``, ``IR_TOP_DEF``
     - ``report.json`` and ``layout/final.def`` beside the ``ir`` folders
   * - ``IR_TILE_FEEDS``
     - ``signoff/lra_tile_feeds.toml``
   * - ``HANDOFF_DIR``, ``HANDOFF_LEVELS``, ``HANDOFF_MODES``
     - ``build/handoff``, ``lra_tile anemone_lra``, ``func shift``
   * - ``HANDOFF_TOLERANCE``
     - 1.0 (ps)
   * - ``CHECKED_DEF``
     - the level's latest DEF, see below

The tile's clock check runs on the flow's routed output like this::

    make check-clock-tile CHECK_TILE_NETLIST=build/lra_tile/lra_tile.final.v \
        CHECK_TILE_SPEF=build/lra_tile/orfs/results/asap7/lra_tile/base/6_final.spef

Outputs of the simulations go to ``build/DESIGN/checks/``, and the logs of
the other checks to ``CHECK_OUT``, where each log keeps the tools' own
messages that the screen leaves out. The scripts keep to four threads,
which you can change with ``CHECK_THREADS``.

Reset
-----

The bench holds every input at a defined value (the ready inputs high, all
others low), applies both resets from the start, releases them, and later
pulses each reset alone for five cycles, about 400 core cycles in all. It
samples the control outputs on the falling edge of their clock from the
fourth edge of reset onwards.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
   * - ``anemone_lra``
     - ``mat_ready``, ``res_valid``, ``res_last`` (``clk``);
       ``hreadyout``, ``hresp`` (``hclk``)
   * - ``lra_tile``
     - ``in_ready``, ``out_valid``

A sample that is X fails. The RTL runs with the testbench's models of the
clock gate and the SRAMs. The netlist runs on the kit's cell models,
renamed for each threshold flavor, with 20 ps from clock to output on every
register so that registers behind a clock gate or buffer see their inputs as
hardware does. The top's netlist holds the tile as a black box, so the
tile's RTL fills it.

Scan shift
----------

The script traces each chain in the stitched netlist from ``scan_in`` to
``scan_out`` through scan flip-flops, buffers and inverters, and at the top
through the tile's own chains. A chain that forks, loops or ends elsewhere
fails. The bench then holds ``scan_en`` and ``test_mode`` high, drives both
clocks from one shift clock and shifts random words into all chains at once,
for the longest chain plus 64 cycles. Each chain must stay unknown for
exactly its traced length and then give back every bit shifted in. Every
scan flip-flop drives the next from QN, so a chain with an odd number of
inversions returns the pattern inverted, and the comparison follows the
trace.

The tile's chains are read from ``build/lra_tile/lra_tile.placed.v``, which
you can point elsewhere with ``TILE_SCAN_NETLIST``. Where a level has a
placed DEF but no netlist, the script writes one from the DEF.

SLVT share and utilization
--------------------------

Both read the level's latest layout, which is sign-off's
``layout/final.def`` where it exists, then the flow's ``DESIGN.final.def``,
then the placed DEF (set ``CHECKED_DEF`` to choose). The first line printed
names the file.

The SLVT share counts every standard cell with logic (gates, registers,
buffers, clock gates and ties) and leaves out taps, fillers and decaps,
because the flow inserts fillers of every flavor. A cell is SLVT when its
master ends in ``_SL``. Macros and the tiles at the top are not standard
cells, so each level is judged on its own cells. The limit can be changed
with ``CHECK_SLVT_MAX``, and a miss is listed as ``slvt_share_LEVEL``.

Utilization adds the area of cells, taps and macros and divides it by the
core area. Fillers and decaps are left out, since they only fill the room
that is left. ``CHECK_UTIL_TARGET`` and ``CHECK_UTIL_TOLERANCE`` set the
target, and a miss is listed as ``utilization_LEVEL``. The figure is the
same as sign-off's ``utilisation_pct``.

Reading both levels into the timer
----------------------------------

The clock and flat timing checks read the kit's Liberty files of one corner
and the SRAMs' views, the tile's routed netlist and the top's, and link the
top, so that every tile instance is its routed netlist and not its Liberty
view. They read the top's SPEF and the tile's SPEF into each instance
(``read_spef -path``), then the SDC, and then the top's SPEF once more,
because a load that the SDC sets after the parasitics is timed without
them. The port budgets count from the mean clock arrival on the built tree
(``clock_tree_built`` is set), and every clock is propagated. Each corner
and mode is timed in a session of its own.

A net that crosses into a tile is read from both levels. Where the tile
drives, the timer joins the tile's part and the top's. Where the top drives,
the part read last replaces the other, so each tile input keeps the top's
long wire and loses the tile's short stub from its pin to its input buffer
(0.6 fF on average and at most 4 fF in the routed tile). The check then looks at the annotation. It fails when a driver
with a load has no parasitics, and when a net that is only partly annotated
lies anywhere but at a tile's pins, since either means that a SPEF does not
match its netlist.

Clock tree
----------

The check takes the rising clock arrival from the ``clk`` port at the clock
pin of every edge-triggered register under ``u_tile_*`` (clock gates and
SRAMs are not registers), in the function mode with the clocks propagated.
Insertion is the latest arrival with a late derate of 5% on cells and nets
and no early derate. Skew is the latest arrival less the earliest across
all registers of all eight tiles, without derate. ``check-clock-tile`` times
the tile alone from its own ``clk`` port, with its own function mode.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Corner
     - Limit
     - Key of a miss
   * - ``check-clock-tree``
     - ``clock_insertion_ss_ps``
     - SS, with the derate
     - 595 ps
     - ``clock_insertion_anemone_lra``
   * - ``check-clock-tree``
     - ``clock_skew_CORNER_ps``
     - SS, TT, FF
     - 100 ps
     - ``clock_skew_anemone_lra_CORNER``
   * - ``check-clock-tile``
     - ``clock_insertion_ss_ps``
     - SS, with the derate
     - 240 ps
     - ``clock_insertion_lra_tile``
   * - ``check-clock-tile``
     - ``clock_skew_CORNER_ps``
     - SS, TT, FF
     - 50 ps
     - ``clock_skew_lra_tile_CORNER``

Insertion at TT and FF is printed without a limit. The limits are set with
``CLOCK_INSERTION_MAX_SS`` and ``CLOCK_SKEW_MAX`` for the top and
``TILE_CLOCK_INSERTION_MAX_SS`` and ``TILE_CLOCK_SKEW_MAX`` for the tile.

At the top the check also reads the two parts of the clock plan that lie
outside the tiles, without derate. The arrival at the eight tile clock pins
(``u_tile_*/clk``) is held to the plan's 300 ps at SS and their spread to
40 ps at every corner. The port registers are the registers that the stream
inputs reach first (``mat_valid``, ``mat_data``, ``mat_tag``, ``mat_last``
and ``res_ready``) and those that drive the stream outputs (``mat_ready``,
``res_valid``, ``res_data`` and ``res_last``), found by tracing the netlist
from the ports; each must lie within 30 ps of their mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Limit
     - Key of a miss
   * - ``clock_tile_pin_ss_ps``
     - SS
     - 300 ps (``CLOCK_TILE_PIN_MAX_SS``)
     - ``clock_tile_pins``
   * - ``clock_tile_pin_spread_CORNER_ps``
     - SS, TT, FF
     - 40 ps (``CLOCK_TILE_PIN_SPREAD_MAX``)
     - ``clock_tile_pin_spread_CORNER``
   * - ``clock_port_balance_CORNER_ps``
     - SS, TT, FF
     - 30 ps (``CLOCK_PORT_BALANCE_MAX``)
     - ``clock_port_balance_CORNER``

The arrival at the tile pins at TT and FF is printed without a limit.

Flat timing
-----------

``check-flat-timing`` times the whole design flat in the function and shift
modes (``constraints/anemone_lra_func.sdc`` and ``_shift.sdc``) at SS and
FF, one session each. For each mode and corner it prints the worst setup
and hold slack (``flat_setup_slack_MODE_CORNER_ps`` and
``flat_hold_slack_MODE_CORNER_ps``), how many endpoints fail at the top and
in each tile, and the worst ``FLAT_ENDPOINTS`` of them (20 by default).
Beside each figure it prints the slack of the top's own sign-off
(``setup_slack_MODE_CORNER_ns`` in its ``report.json``), which times the
tile by its Liberty view, and the difference. A negative slack is listed as
``flat_setup_MODE_CORNER`` or ``flat_hold_MODE_CORNER``. Set
``FLAT_REPORT=none`` to time before the top is signed off.

The figures and the verdict cover the paths between registers, SRAMs and
clock gates, across the levels and inside them. Paths from the top's input
ports and to its output ports are counted and printed, but not judged. The
port budgets count from the mean clock arrival at the registers that the
design holds (the sign-off helper's ``at_mean_arrival``): sign-off reads
each tile as a macro and takes the mean over the top's own registers, while
the flat reading takes in the 53,664 registers of the tiles too, whose
clock arrives at other times. Every port budget then moves by the difference of the two means, and
the port paths would be judged against another reference than the
constraints set. Sign-off judges them; this is a limit of the check, not a
waiver of the paths. On the data of run p13 the flat reading failed hold at
FF on 285 outputs of ``res_data`` by up to 13.3 ps, where sign-off's worst
hold slack at FF had been +9.1 ps.

IR drop per placement
---------------------

The check reads ``VDD.voltage.csv`` and ``VSS.voltage.csv`` under ``ir/`` of
both levels' sign-off runs, the solvers' logs beside them, the tile's
``VDD.current.csv`` and ``VSS.current.csv``, its ``report.json``, both final
DEFs and the tile's feed points. Every drop is taken against the supply
that the log states, and the worst drop in each file must be the one that
its log states, which catches a file that is cut or belongs to another run.
Both rails of a level must name the same instances.

The tile's current enters its grid where the top's M7 straps cross its M6
pins. For each feed point the script sums the branch currents at the M6
node nearest to it on its strap, which is the node that the solver feeds.
The current file holds magnitudes only, but every branch at a feed node
carries current away from it (towards it on VSS), so the sum is the
current fed there. The check cannot run unless the current file holds as
many branches as its log states, every feed point carries current, and the
crossings of each rail add up to the tile's power over 0.7 V within 0.2%.
The script prints the count, highest and mean of the crossing currents,
their ratio, and where the highest lie in the tile, over which fence of the
Givens array if any.

The top's run spreads each tile's power evenly over its pins, while most of
it enters over the Givens array. For each of the eight tile instances the
script therefore multiplies the top's drop at the instance's supply
terminal by the ratio of the highest crossing current to the mean, adds the
tile's worst drop from its feed points to any cell, and scales the sum by
1.25, since sign-off's runs are at peak power. Static drop is linear in
current and no crossing carries more than the ratio times the mean, so the
product bounds the top's share at any crossing. The two worst points need
not lie together, so the sum bounds the drop whichever way the tile is
turned, the mirrored south row included. The figure is a bound, not a solve
with the crossing currents applied in the top's run. Note that the top's
run reports one supply terminal for each tile, near its middle, and the
top's share is read there. The top's own cells and SRAMs are judged alone,
from the top's run as it stands, against the same limit.

The tile's drop counts from its feed points only when the tile's run is fed
where the top's M7 straps cross its M6 pins (``power.sources`` in the tile's
configuration). A run fed over the whole length of its M6 pins leaves the
M6 between the crossings out of both levels' figures. The check reads how
the run was fed from the note of sign-off's ``ir`` check and fails in that
case with the key ``ir_lra_tile_feed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Contents
   * - ``ir_vdd_anemone_lra_mv``, ``ir_vss_anemone_lra_mv``
     - worst of the top's own cells, in mV at 1.25 times peak
   * - ``ir_vdd_crossing_max_ua``, ``ir_vdd_crossing_mean_ua``,
       ``ir_vdd_crossing_ratio``
     - the tile's highest and mean crossing current on VDD, in uA, and
       their ratio (the same for VSS)
   * - ``ir_vdd_u_tile_N_mv``, ``ir_vss_u_tile_N_mv``
     - drop at placement N, in mV at 1.25 times peak
   * - ``ir_placement_worst_mv``, ``ir_placement_worst_pct``
     - worst placement and rail, in mV and as a share of 0.7 V

A miss is listed under the figure's name without ``_mv``, for example
``ir_vdd_u_tile_3``.

Hand-off constraints
--------------------

``check-handoff`` reads each level's hand-off SDC as an integrator would,
in OpenSTA (``sta``) with no file of the sign-off installation. For each
level and mode it times the sign-off netlist (``layout/final.v``) with the
sign-off SPEF of the corner, the kit's Liberty of the corner and, at the
top, the tile's hand-off Liberty and the SRAMs' views: setup at SS and hold
at FF, one session each. It prints the worst slack
(``handoff_setup_slack_LEVEL_MODE_SS_ps`` and
``handoff_hold_slack_LEVEL_MODE_FF_ps``) beside the figure of the same
mode and corner in the level's ``report.json`` and fails where the two
differ by more than ``HANDOFF_TOLERANCE``, with the key
``handoff_setup_LEVEL_MODE_SS`` or ``handoff_hold_LEVEL_MODE_FF``. It
cannot run when the SDC sources a file or names ``/opt/signoff``, or when a
driver with a load has no parasitics.

The check compares the hand-off files with sign-off's figures and leaves
the design to sign-off. Its timer reads the SDC alone, so a difference
means that an integrator's timer will not see what sign-off saw.

Results
-------

The figures below come from the whole sign-off runs of the tile (t13) and
the top (p29) in ``make signoff`` of commit 1db925c (record "Release
1.2"), read from ``build/signoff``. The figures of p28 stand in the record
"Release 1.1",
those of p27 stand in
the record "Top: the repair buffers at global route", those of p26
stand in the record "Top: port-register balance and SLVT share met in
p26", those of p25 stand in the record "Top: whole sign-off
of p24 and p25 in make signoff", and the earlier ones of t12 and p18 in
theirs.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Value
     - Limit
   * - ``check-clock-tile``
     - ``clock_insertion_ss_ps``
     - 204.0 ps
     - 240 ps
   * - ``check-clock-tile``
     - ``clock_skew_ss_ps``, ``_tt_ps``, ``_ff_ps``
     - 38.1, 30.9, 28.5 ps
     - 50 ps
   * - ``check-clock-tree``
     - ``clock_insertion_ss_ps``
     - 494.3 ps
     - 595 ps
   * - ``check-clock-tree``
     - ``clock_skew_ss_ps``, ``_tt_ps``, ``_ff_ps``
     - 50.8, 41.4, 38.0 ps
     - 100 ps
   * - ``check-clock-tree``
     - ``clock_tile_pin_ss_ps``
     - 286.3 ps
     - 300 ps
   * - ``check-clock-tree``
     - ``clock_tile_pin_spread_ss_ps``, ``_tt_ps``, ``_ff_ps``
     - 14.1, 11.2, 9.9 ps
     - 40 ps
   * - ``check-clock-tree``
     - ``clock_port_balance_ss_ps``, ``_tt_ps``, ``_ff_ps``
     - 16.0, 14.0, 14.7 ps
     - 30 ps
   * - ``check-flat-timing``
     - ``flat_setup_slack_MODE_CORNER_ps``
     - func SS +27.8, func FF +334.7, shift SS +740.8, shift FF +870.9 ps
     - 0
   * - ``check-flat-timing``
     - ``flat_hold_slack_MODE_CORNER_ps``
     - func SS +26.9, func FF +10.6, shift SS +26.9, shift FF +12.5 ps
     - 0
   * - ``check-ir``
     - ``ir_vdd_crossing_ratio``, ``ir_vss_crossing_ratio``
     - 4.19 (132.46 over 31.62 uA), 4.71 (154.88 over 32.88 uA)
     - none
   * - ``check-ir``
     - ``ir_placement_worst_pct``
     - 2.90% (``u_tile_7``, VSS; 20.27 mV), a bound
     - 3%
   * - ``check-ir``
     - ``ir_vdd_anemone_lra_mv``, ``ir_vss_anemone_lra_mv``
     - 7.27 mV (1.04%), 8.36 mV (1.19%)
     - 21 mV
   * - ``check-scan-shift``
     - ``scan_chains_passed``
     - tile 2 of 2, top 17 of 17
     - all
   * - ``check-slvt``
     - ``slvt_share_pct``
     - tile 8.9%; top 22.4%
     - 25%
   * - ``check-utilization``
     - ``utilization_pct``
     - tile 52.2%
     - 52% to the nearest point
   * - ``check-handoff``
     - ``handoff_setup_slack_LEVEL_MODE_SS_ps``
     - tile func +44.424, shift +9044.424; top func +26.029, shift
       +108.360 ps, each equal to sign-off's
     - sign-off's, within 1 ps
   * - ``check-handoff``
     - ``handoff_hold_slack_LEVEL_MODE_FF_ps``
     - tile func +12.491, shift +12.491; top func +13.450, shift
       +13.450 ps, each equal to sign-off's
     - sign-off's, within 1 ps

The flat figures leave out the port paths, as said above; sign-off
judges them. In p29 flat hold reads 2.8 ps worse than sign-off's on the
tile's view at FF (+10.6 against +13.4 ps), and flat setup 1.8 ps better at
SS (+27.8 against +26.0 ps). In p28 flat hold read 0.1 ps worse at FF
(+5.9 against +6.0 ps), and flat setup 0.3 ps worse at SS (+25.5
against +25.8 ps). In p27 flat hold read 1.9 ps worse at FF
(+10.6 against +12.5 ps), and flat setup 0.6 ps worse at SS (+39.1
against +39.7 ps). In p26 flat hold equalled sign-off's at FF
(+8.1 ps) and flat setup read 1.4 ps better at SS. In p25 flat hold was 1.1 ps worse than
sign-off's at FF, and in p18 2.6 to 2.9 ps worse.

The utilization missed in t12 (50.3%) because the die was sized before the
clock tree and the hold buffers were built. The tile of t13, 171.72 x
85.86 um, comes to 52.2%; it narrows the top's die from 900 to 855 um. The
tile pins missed the plan's 300 ps by 12.8 ps in p18, where the router kept
the trunk at the least width; with the trunk at 0.16 um on M6 and M7 they
read 284.7 ps in p25 and 280.3 ps in p26. The port registers met in p24
(21.8 ps at SS) but missed in p25, whose two buffers against clock slew
made 19 of them 30 to 40 ps late. p26 chooses those buffers' cells and nets
for the balance and meets at 21.5 ps. On the RTL of the second freeze the
placement estimate that chooses them read some groups up to 24 ps off their
routed arrival, and ``out_valid`` missed by 0.4 ps at SS in p28d. p28
chose those buffers again on the routed wires and met at 25.2 ps (FF), and
p29 meets at 16.0 ps (SS).
The SLVT share grew from 24.6% in p24 to 25.2% in p25 with the repair's
buffers, was 22.1% in p26 and 14.8% in p27, whose repair at global route no
longer buffers against crosstalk, was 12.7% in p28 and is 22.4% in p29.
The tile's sign-off feeds its IR run at the crossings of the top's
M7 straps (``signoff/lra_tile_feeds.toml``). The highest crossing currents
of both rails lie on the southernmost M6 strap of the north band, over the
boundary cell, and the band's crossings carry about 60% of the tile's
current. Raised by their ratio, the worst placement reads 2.90%, where the
plain sum of the two levels read 0.97%.

The hand-off SDC of the shift mode holds ``scan_en`` and ``test_mode`` at
1 on the SE pins of the scan flip-flops and on the tiles' pins of those
names, not on the ports. OpenSTA passes no rising edge through the kit's
ICG cell while its SE pin is held at 1, so with the constants on the ports
it left every register behind a clock gate untimed in that mode. In p26 the
top's shift-mode hold at FF then read 12.268 ps against sign-off's
8.097 ps, and in p27 its shift-mode setup at SS read 194.962 ps against
111.694 ps, since the register that the stream ports' budgets count from
lies behind ``u_sqrd.gate[2].u_gate.u_icg``. With the constants on the
loads, the gates' SE pins see them only through the OR with the other
control, and every figure equals sign-off's. The figures of the table come
from ``make check-handoff`` after ``make handoff`` in the clone of the
sign-off run of 1db925c.

The flat script was also run on the tile alone (run t11), where it should
agree with sign-off. It gave 31.7 ps of setup and 23.8 ps of hold at SS in the
function mode, against sign-off's 31.9 and 23.8 ps, and the same hold at
FF. At FF its setup was 15.8 ps below sign-off's on a path from ``rst_n`` to
``in_ready``, whose port budgets count from a reference register that the
two timers choose differently. That path has no budget in a flat run.

Bad inputs
----------

Each check was run once on a bad input, to see it fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Printed
   * - ``check-clock-tile``
     - the tile's SS SPEF cut after 20 MB, inside a net
     - ``FAIL: cannot run: cannot read .../SS.spef: STA-1670``
   * - ``check-clock-tile``
     - the tile's SS SPEF cut before its 40,000th net
     - ``FAIL: cannot run: 16346 loaded nets have no parasitics, such as
       remap3442/Y``
   * - ``check-clock-tile``
     - ``TILE_CLOCK_SKEW_MAX=40``
     - ``FAIL: skew 49.0 ps at SS is above 40 ps``, then the line
       ``clock_skew_lra_tile_SS  49.0 ps at SS against 40 ps; ...``
   * - ``check-clock-tree``
     - no sign-off of the top
     - ``FAIL: cannot run: missing build/signoff/anemone_lra/layout/final.v,
       build/signoff/anemone_lra/parasitics/SS.spef``
   * - ``check-clock-tree``
     - the data of run p13, as it is
     - ``FAIL: the clock reaches u_tile_4/clk at 312.5 ps at SS, above 300
       ps``, a real miss (see Results)
   * - ``check-clock-tree``
     - the data of run p13 at FF with ``CLOCK_TILE_PIN_SPREAD_MAX=5`` and
       ``CLOCK_PORT_BALANCE_MAX=10``
     - ``FAIL: the tile pins' arrivals spread by 11.8 ps at FF, above 5 ps``
       and ``FAIL: a port register lies 10.4 ps from the mean at FF, above
       10 ps``
   * - ``check-flat-timing``
     - no sign-off of the top
     - the same, with ``build/signoff/anemone_lra/report.json``
   * - ``check_flat_timing.tcl``
     - the tile alone (``FLAT_TOP=lra_tile``) with the cut SPEF above
     - ``FAIL: cannot run: 16346 loaded nets have no parasitics, such as
       remap3442/Y``
   * - ``check-slvt``
     - ``CHECK_SLVT_MAX=5``
     - ``FAIL: the SLVT share of 7.3% is above the limit of 5%``, then
       ``slvt_share_lra_tile  7.3% of 52470 standard cells are SLVT,
       against 5% (final.def)``
   * - ``check-slvt``, ``check-utilization``
     - the tile's final DEF cut after 30 MB
     - ``FAIL: cannot run: cannot read .../final_cut.def: ODB-0421``
   * - ``check-utilization``
     - ``CHECK_UTIL_TARGET=60``
     - ``FAIL: utilization 50.3% is outside 60 +- 4.0%``
   * - ``check-ir``
     - the tile's ``VDD.voltage.csv`` cut after 3,000,000 bytes, at the end
       of a line
     - ``FAIL: cannot run: the worst drop in .../VDD.voltage.csv is 4.319
       mV, where its log states 4.380 mV: the file is cut or from another
       run``
   * - ``check-ir``
     - the same file cut 20 bytes later, inside a line
     - ``FAIL: cannot run: cannot read line 62949 of .../VDD.voltage.csv:
       FILLER_94_1866,VDD,M``
   * - ``check-ir``
     - the top's voltages of an early grid trial beside the log of a later
       trial
     - ``FAIL: cannot run: the worst drop in .../VDD.voltage.csv is 30.854
       mV, where its log states 17.600 mV: ...``
   * - ``check-ir``
     - the tile's ``VDD.current.csv`` cut after 400,000 lines
     - ``FAIL: cannot run: .../VDD.current.csv holds 399999 branches, where
       its log states 519666: the file is cut or from another run``
   * - ``check-ir``
     - the same file cut inside line 310152
     - ``FAIL: cannot run: cannot read line 310152 of .../VDD.current.csv:
       M1,``
   * - ``check-ir``
     - the same file with both branches of the highest crossing set to zero
     - ``FAIL: cannot run: .../VDD.current.csv gives no current at the feed
       point (55.952, 40.034)``
   * - ``check-ir``
     - the same file with one of those branches doubled
     - ``FAIL: cannot run: the crossings of VDD carry 19.819 mA, not the
       19.729 mA of the run: ...``
   * - ``check_ir_placements.py``
     - ``--limit-pct 2.85``
     - ``FAIL ir_vss_u_tile_7: 20.27 mV (2.90%) is above 19.9 mV``, and the
       same for ``u_tile_3`` on both rails and ``u_tile_7`` on VDD
   * - ``check-ir``
     - no sign-off of the top
     - ``FAIL: cannot run: missing build/signoff/anemone_lra/ir/VDD.voltage.csv,
       build/signoff/anemone_lra/ir/VSS.voltage.csv``
   * - ``check-handoff``
     - sign-off's own SDC of the tile's function mode, in ns, in place of
       the hand-off SDC
     - ``FAIL: setup slack of lra_tile in mode func at SS differs from
       sign-off's by -969.030 ps, more than 1.0 ps``, and +9.990 ps for hold
       at FF
   * - ``check-handoff``
     - an empty hand-off folder
     - ``FAIL: cannot run: missing .../lra_tile/lra_tile.func.sdc``
   * - ``check-handoff``
     - the tile's ``report.json`` without ``setup_slack_func_SS_ns``
     - ``FAIL: cannot run: .../report.json has no figure
       setup_slack_func_SS_ns``
   * - ``check-handoff``
     - the tile's SS SPEF cut after 40 MB, inside a net
     - ``FAIL: cannot run: cannot read .../SS.spef: Error: 1670 ... syntax
       error``
   * - ``check-handoff``
     - the tile's SS SPEF cut before its 40,000th net
     - ``FAIL: cannot run: 16152 loaded nets have no parasitics, such as
       remap3365/Y``
   * - ``make handoff``
     - the tile's shift-mode SDC with a netlist that has no scan
       flip-flop (the synthesized tile), through ``handoff_sdc.tcl``
     - ``FAIL: scan_en and test_mode are held in .../effective.sdc, but no
       scan flip-flop has an SE pin``
   * - ``make handoff``
     - the top's views moved away
     - ``FAIL: missing build/anemone_lra/views/anemone_lra.lef``
   * - ``make handoff``
     - one line of the tile's fast Liberty view changed
     - ``FAIL: .../lra_tile_fast.lib is not the
       build/lra_tile/views/lra_tile_fast.lib that the sign-off run of
       anemone_lra read: the build changed after sign-off``
