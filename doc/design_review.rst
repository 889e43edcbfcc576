Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each finding below came with a concrete
case that fails, and the plan was changed where the case held. A second
reading of the plan later added the cases R1 to R6. The last column names the
test or run that shows the fix, and says so where that test does not exist
yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Equal tile latency lets two results meet on a registered AND-OR merge
       (matrices 0 and 1 dispatched in cycles c and c+1), and every tile
       drives at once after a long ``res_ready`` stall.
     - serious
     - One shared result bus. Collect grants ``out_ready`` only to the tile
       that holds the next tone in dispatch order, and the merge uses that
       grant.
     - Top testbench, runs ``workload`` and ``stall`` (full dispatch rate from
       a full bank, long stall released in mid-block, every result compared
       in order).
   * - 2
     - In the odd phase pairs (1, 2) and (3, 4) both write rows 1 and 2 of
       columns 3 and 4 (r11 = 100, r12 = 90, r22 = 40, r13 = 20, r23 = 10,
       r14 = 30, r24 = 50, r33 = 60, r34 = 130, r44 = 30, delta 0.75), so R no
       longer matches H T.
     - serious
     - Pair (3, 4) is applied in full before pair (1, 2) rotates. The
       arithmetic chapter names the writer of every entry in each phase.
     - Model case ``tile_directed`` (both pairs, each pair alone) in the tile
       testbench; the model's check of ``H P T = Q R``.
   * - 3
     - One fixed-point 36-bit word cannot hold weight ratios from 3.69 to
       277 within 2%.
     - serious
     - Floating-point gains (18-bit mantissas, biased 6-bit exponents) in
       three 36-bit words per swap; see R1.
     - Model error study; ill-conditioned cases in both testbenches.
   * - 4
     - A two-stage synchronizer on ``hresetn`` keeps the registers in reset
       while a write in the first cycle completes with OKAY, so the write is
       lost.
     - serious
     - ``hresetn`` is released in step with ``hclk`` and used directly as a
       synchronous reset.
     - Top testbench, run ``fabric_reset`` (write and read-back in the first
       ``hclk`` cycle after release).
   * - 5
     - A core reset alone leaves the fabric copy of enable and delta
       different from the core's, and a toggle handshake misses a fabric
       reset after an odd number of writes.
     - serious
     - Four-phase handshake with both ends reset to idle, a core-ready bit
       that answers ERROR for core registers while low, and the whole
       configuration sent again on each rise of core-ready.
     - Top testbench, runs ``core_reset`` and ``fabric_reset``.
   * - 6
     - Collinear columns give ``r22 = 0`` in sorted QR, a division by zero at
       load, and an accepted swap onto a zero pivot.
     - serious
     - A reciprocal of zero is zero in sorted QR, at load and in the
       boundary cell, and each case is counted; see R4 for the swap.
     - Model cases ``directed`` and ``tile_zero`` in both testbenches.
   * - 7
     - A scan chain with top ``clk`` flops and ``hclk`` flops has a hop with
       about 400 ps of hold violation in shift.
     - serious
     - Chains 0 to 15 carry a top ``clk`` segment and one tile chain, chain
       16 carries only ``hclk`` flops, and no chain ends on a synchronizer's
       first stage.
     - Scan shift simulation through every chain (``make check-scan-shift``,
       passed on the placed tile and top); shift-mode hold at both corners
       waits for the clock tree.
   * - 8
     - Two dispatch and two collect buses need 1,256 east-west wires in a
       spine that offers about 1,080.
     - serious
     - One shared bus each way, and the spine's global route is judged
       first, with a two-beat transfer as the fallback.
     - Global route of the placed top, run p06: the fullest spine cut is
       37% of its tracks, inside sorted QR, so no two-beat transfer is
       needed.
   * - 9
     - A 14 x 18 multiplier takes about 924 ps with OCV at SS, against about
       830 ps per stage.
     - serious
     - Every multiplier takes two register stages, and the phase schedule is
       built with them.
     - Placed timing of the tile at SS (+51.7 ps, run t07); the tile's
       24-cycle phase assertion in every tile run.
   * - 10
     - 360 ps of trunk, 180 ps of tile tree and a 57 ps clock gate give
       627 ps with the late derate, against 595 ps.
     - serious
     - Budgets of 300 ps to the tile pins and 240 ps inside the tile, so
       567 ps with the derate.
     - Insertion and skew script (``make check-clock-tree``), run on the
       sign-off data of p26: 487.8 ps with the derate against 595 ps; the
       tile pins at 280.3 ps against their 300 ps budget (p18 read 312.8
       ps), and 204.0 ps inside the tile (t13, ``make check-clock-tile``).
   * - 11
     - The M6 run between the top's M7 crossings lies in neither level's IR
       figure.
     - serious
     - An M7 pitch that divides the tile pitch, and the tile's IR fed at the
       crossings; see R6.
     - Per-placement bound (``make check-ir``) on sign-off's IR data,
       with the top's share raised by the tile's crossing-current ratio:
       at most 2.90% at 1.25 times peak for t13 with p26 to p29. The
       plain sum that ran before read 0.95% for t12 and p18 and 0.97% for
       t13 with p24 to p26 (see R6).
   * - 12
     - ``rst_n`` asserted 0.3 ns into a cycle leaves ``mat_ready`` high at
       the next edge, and the source counts a transfer that is dropped.
     - minor
     - ``mat_ready`` and ``res_valid`` are gated by the synchronized reset,
       which falls with ``rst_n``.
     - Top testbench, run ``core_reset``.
   * - 13
     - A column of parts of magnitude 1000 has a norm of 2,828, beyond a
       12-bit part.
     - minor
     - R leaves at the QR scale times 2^-2, rounded, with overflow saturated
       and counted.
     - Full-scale cases in both testbenches.
   * - 14
     - The cell ceilings were read as the planned size, and the top's own
       logic approaches 19,000 cells.
     - minor
     - ``cells`` is twice each estimate, and the first synthesis counts cells
       per unit.
     - First synthesis of each level: tile 44,465 cells (t07), top 53,614
       of its own (p06).
   * - R1
     - With r11 = 4000, r12 = 5500, r22 = 4, r13 = 0, r23 = 3000, r33 = 4000,
       a 7-bit weight ratio (7.125 for 7.111) gives r13 = -549 at the output
       instead of about 2, because the rotated entry is formed as a small
       difference of large terms.
     - serious
     - The boundary cell forms both gains of the new row (``gA = conj(mu)
       d[p]/B`` and ``gb = d[q]/B``) at full precision, and the cells apply
       them to the original rows.
     - Model directed case and error study; ``tile_directed``.
   * - R2
     - SRAMs turned R90 have fins across those of the standard cells, which
       a FinFET process does not allow; the abstracts pass DRC and LVS, so
       nothing would catch it.
     - serious
     - SRAMs are placed only in R0, MX, MY or R180, and the top floorplan is
       derived again.
     - The top's floorplan check (``make DESIGN=anemone_lra
       anemone_lra-check-floorplan``) stops on an SRAM turned by 90 degrees;
       it ran on p06 and is not part of CI, which places only the tile.
   * - R3
     - After a core reset alone, ``mat_ready`` rises about 1 ns after release
       and a block starts with the reset delta, several ns before the resent
       configuration arrives; a 1 ns reset can fall between two ``hclk``
       edges and never be seen.
     - serious
     - Core-ready stays low until the fabric side has acknowledged seeing it
       low. The core acknowledges and discards every configuration request
       that it sees while core-ready is low, and the fabric side sends only
       while it sees core-ready high, so ``mat_ready`` stays low after a core
       reset until a configuration sent after the rise has been applied.
       After a fabric reset neither handshake opens for four ``hclk`` cycles,
       and ``rst_n`` has a minimum width.
     - Top testbench, core and fabric reset runs.
   * - R4
     - Two equal columns give an all-zero row 2; the check swaps onto a zero
       new pivot, and a weight of zero then erases a row that holds the
       column of length 1024.
     - serious
     - A swap whose new pivot is zero exchanges the two rows and their
       weights as well as the columns, so R keeps every entry. Sorted QR
       takes a root below 8 units of 2^-4 as zero, so two equal columns in
       any direction leave a zero row rather than a zero diagonal above
       projections that the load would delete.
     - Model case ``tile_zero``; equal-column case in both testbenches; top
       case ``equal_columns``, checked bit for bit and by column length.
   * - R5
     - The tile had no port for its saturation and zero-pivot counts, so the
       top could count only the events of sorted QR.
     - serious
     - ``out_data`` carries both counts of each result (383 bits, 650 tile
       port bits), and collect adds them to the counters.
     - Top testbench, counter checks after ``saturate`` and ``directed``.
   * - R6
     - The top's IR run loads each tile evenly over its pins, while the
       Givens array draws most of the current, so a reported 1.8% can be
       2.7% where it sits.
     - serious
     - The top's drop at each placement is multiplied by the ratio of the
       tile's highest M6/M7 crossing current to the mean, taken from the
       tile's own IR run, and the tile's own worst drop is added. Static
       drop is linear in current, so this bounds the drop at the hottest
       crossing in both rows. The crossing currents are not applied in the
       top's run.
     - Per-placement IR script (``make check-ir``), run on the sign-off
       data of t13 and p26 (``make signoff`` of ff9a537): ratio 4.19 on VDD
       and 4.71 on VSS, with the highest crossings over the boundary cell,
       and at most 2.90% at 1.25 times peak (``u_tile_7``, VSS). This is a
       bound, not a solve.
