anemone-lra specification
=========================

anemone-lra reduces 4x4 complex MIMO channel matrices for the handset modem
test chip. A matrix enters on the west edge and is sorted and QR-decomposed
at the top level. It waits in a ping-pong buffer and is then handed to one of
eight identical tiles, which run three fixed sweeps of complex LLL on R and
track the unimodular T. Results are collected in order into a second
ping-pong buffer and leave on the east edge. The block is built in ASAP7 at
1.0 GHz at the SS corner with the OpenROAD flow scripts and the project's own
Tcl hooks.

The ports, words and registers are given in the interface chapter, every
number format in the arithmetic chapter, the tile's schedule in the tile
chapter and the floorplan in the floorplan chapter.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - First estimate
     - Planned from synthesis
     - Ceiling in the limits
   * - Tile
     - ``lra_tile``
     - 8, one hardened macro
     - 27,000
     - 44,500
     - 54,000
   * - Top
     - ``anemone_lra``
     - 1
     - 19,000 of its own
     - 53,600 of its own
     - 38,000

The first estimates were too low, and the planned sizes are now taken from
synthesis at SS (tile run t07, top run p06). The tile is built with three
multipliers per rotation cell, the value from 3 to 6 that brings it nearest
its estimate, since every value gives the same schedule. Sorted QR is about
43,000 cells of the top's own logic, with 18 two-stage multipliers and 7,700
registers to hold four matrices in flight at one matrix every 19 cycles.
Sign-off allows synthesis 1.5 times the ceiling, so the top lies within
57,000 but far above the estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Function mode
     - Shift mode
     - Uncertainty, hold / setup
   * - Core
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 10 / 30 ps
   * - Fabric (AHB)
     - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - 10 ns
     - 10 / 75 ps (shift 10 / 30 ps)

The function mode ``func`` has ``scan_en = 0`` and ``test_mode = 0``, and the
shift mode ``shift`` has both at 1. Timing is signed off at SS (0.63 V, 100 C)
for setup and at SS and FF for hold, with 5% on-chip variation.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``lra_mat_in``
     - clk
     - registered skid buffer at the west edge
   * - ``lra_sqrd``
     - clk
     - sorted QR, one matrix every 19 cycles; emits the QR word with order,
       tag, last flag and the delta in force when the block began
   * - ``lra_qr_buffer``
     - clk
     - two ``lra_sram_256x256`` banks, ping-pong by block
   * - ``lra_dispatch``
     - clk
     - reads a full bank and sends matrices round-robin to tiles 0 to 7 over
       one 255-bit broadcast bus, with a valid for each tile
   * - ``lra_tile`` (8)
     - clk
     - three sweeps of complex LLL, at most 152 cycles per matrix
   * - ``lra_collect``
     - clk
     - one 383-bit result bus; a pointer grants ``out_ready`` only to the tile
       that holds the next tone in dispatch order, and the counts of each
       accepted result are added to the counters
   * - ``lra_result_buffer``
     - clk
     - two banks of one ``lra_sram_256x256`` and one ``lra_sram_256x128``,
       ping-pong by block
   * - ``lra_res_out``
     - clk
     - registered skid buffer at the east edge
   * - ``lra_ahb_regs``
     - hclk
     - AHB-Lite registers, configuration and status crossings

A block ends after 256 matrices or at ``mat_last``. Back-pressure propagates
without loss: a full result bank stops collect, collect stops the tiles, full
tiles stop dispatch, dispatch stops sorted QR, and sorted QR lowers
``mat_ready``. Eight tiles at 152 cycles take a matrix every 19 cycles, which
is about 53 million matrices a second at 1.0 GHz.

Tile
----

A double-buffered register file holds R (as weights D and unit triangle U),
T and the side fields. One bank is loaded from ``in_data`` and unloaded to
the output register while the other is reduced. A matrix takes six phases,
odd (pairs 1-2 and 3-4) and even (pair 2-3), three times, with no early exit.
Each phase has a fixed schedule of at most 24 cycles from reading R to
writing it back: size reduction, a Lovász check against the matrix's delta,
and a Givens array of one boundary cell and three rotation cells. A swap that
the check rejects only suppresses the write-back, so the schedule never
changes. The cells use the square-root-free Givens rotation and the
three-multiplier complex product (On the Implementation of Adaptive
Equalizers for Wireless ATM with an Extended QR-Decomposition-Based
RLS-Algorithm, section 3). Each rotation cell has ``MULTIPLIERS`` real
multipliers, planned 4 and accepted 3 to 6, and every multiplier takes two
register stages. The tile chapter gives the schedule and the bounds for each
value.

Resets
------

``rst_n`` is asserted asynchronously and released through ``lra_reset_sync``
in the ``clk`` domain. ``hresetn`` is released in step with ``hclk``, as
AHB-Lite requires, so it is timed as an input of the AHB group and used
directly. Flip-flops use synchronous reset, because no ASAP7 scan flip-flop
has an asynchronous reset. What each reset does at the ports is given in the
interface chapter.

Clock plan
----------

``clk`` enters at the southwest corner. A trunk on M6 and M7 with a
non-default rule runs to the middle of the spine and branches as an H-tree to
eight taps at the tile clock pins. The top's own registers and the SRAM clock
pins are on a tree of their own from the port, balanced to the tiles'
registers (Floorplan, Clock).

.. list-table:: Clock budgets at SS
   :header-rows: 1

   * - Quantity
     - Budget
   * - Insertion, port to tile pins
     - 300 ps
   * - Insertion inside the tile, clock gate included
     - 240 ps
   * - Insertion with the 5% late derate
     - (300 + 240) x 1.05 = 567 ps, against 595 ps
   * - Skew across the tiles' registers, without derate
     - 40 ps at the tile pins + 50 ps inside a tile + 10 ps margin = 100 ps
   * - Port registers at each edge
     - within 30 ps of their mean arrival

``hclk`` has its own small tree near the AHB pins. Clock gates (the kit's
ICG cell, with its test enable driven by ``test_mode`` or ``scan_en``) gate
each register-file bank, the Givens array when idle and each stage of sorted
QR.

Power plan
----------

VDD and VSS bumps alternate in a checkerboard on a 45 um array over the
block, each a 15 um square landing on M9. M9 and M8 carry only power, in wide
straps aligned to the bump array. M7 straps cross every tile at a pitch that
divides the tile pitch, so every tile placement sees the same crossings. The
tile's grid is M1 and M2 rails with M5 and M6 straps, denser over the Givens
array, and its power pins are its full-length M6 straps.

The static IR limit is 3% of 0.7 V at 1.25 times peak power, which is 2.4% at
peak because static drop is linear in current. It is shared as 1.8% at the
top (bumps to tile pins) and 0.6% in the tile (pins to cells). The tile is fed
at the points where the top's M7 straps cross its M6 pins. The top's IR run
spreads each tile's current evenly over its pins. To carry the Givens
array's hot spot into the top's figure, a script of the project raises the
top's drop at each placement by the ratio of the tile's highest crossing
current to its mean, taken from the tile's own IR run, and adds the tile's
worst drop, for each of the eight placements at 1.25 times peak. Static drop
is linear in current, so the ratio bounds the concentration. Peak load is the testbench's
sustained run, with every tile busy and both banks accessed each cycle. SRAM
power for IR is 5 mW per 256x256 and 3 mW per 256x128 macro. An SRAM is
enabled only in the cycles in which it is written or read (Top level, Chip
enables).

Budgets at SS
-------------

A period of 1,000 ps less 30 ps of uncertainty, 5% on-chip variation,
clock-to-output and setup leaves about 830 ps of logic and wire per stage.
Matrix inputs have about 480 ps after their 450 ps budget, so ``lra_mat_in``
sits at the pins, and results likewise. The SRAM macros have a
clock-to-output of 218 ps and a setup and hold of 50 ps, from a typical-only
view derated by 10%, so figures that rest on them are estimates. Their inputs
need hold repair, and they are driven from registers placed near their pins.

Test
----

Scan is full. The tile has two chains. At the top, chains 0 to 15 each carry
a segment of the top's ``clk`` flip-flops followed by one tile chain, and
chain 16 carries only the ``hclk`` flip-flops, so no chain mixes clocks.
Chains never end on a synchronizer's first stage.

Verification
------------

The arithmetic chapter and the bit-exact reference model come before the RTL.
The testbenches are written from this specification apart from the RTL:
one for the top and one for the tile. Each has a sustained
workload that keeps every tile busy and accesses both banks; the top's prints
``FIGURE matrix_interval_cycles N`` (goal at most 19) and the tile's
``FIGURE tile_interval_cycles N`` (goal at most 152). Other runs cover
back-pressure, a short block, the reset of each domain alone in mid-traffic,
an access in the first cycle after each reset, AHB errors, zero and
rank-deficient matrices, and saturation of T. An assertion in the tile holds
each phase to 24 cycles. The project's own scripts cover a scan shift
simulation through every chain, a four-state reset check, flat timing across
the hierarchy, insertion delay and skew, tile utilization, the SLVT share and
IR per tile placement.

RTL freeze
----------

The RTL is frozen at commit 3325f8a. The first freeze, at commit d16edfd,
armed the tile's phase checks at the first reset, the last change that the
first full pass through layout and sign-off called for (the top's gate-level
runs of sign-off run p13). It was lifted for two repairs of the top's own
logic, each shown by a case that returned a wrong result for legal input.
Commit 609c2f7 takes a root below 8 in sorted QR as a zero pivot, because a
dependent column's residue lost the components of the later columns at the
tile's load (Arithmetic, Sorted QR). Commit 399de97 lets the core keep only a
configuration sent after the fabric side saw ``core_ready`` rise, because the
first block after a core reset could use a configuration that was never
programmed (Interface, Resets), and commit 790561c keeps
``STATUS.config_busy`` high until the configuration resent after the core
reset is held. The freeze at 790561c was lifted once more for commit
95845e6, which masks each side's handshake outputs with its own reset pin,
because with ``hclk`` started after the release of ``rst_n`` the counter
registers returned power-up values (Top level, Crossings). Commit 3325f8a
changes only a comment. The tile's RTL is the same at every freeze.
Line and branch coverage is at least 90% at both levels and runs in CI.
From the freeze on, a change to ``rtl/`` needs a reason from a report, a
review or a failing test, named in its commit.
