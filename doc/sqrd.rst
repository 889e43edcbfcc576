Sorted QR
=========

Sorted QR (``lra_sqrd``) takes one channel matrix every 19 cycles and returns
the QR word of the interface chapter, with R at the QR scale and the column
order. It computes the sorted QR of the arithmetic chapter exactly, so its
words equal the reference model's. The unit runs on a beat of 19 cycles. A
matrix spends one beat at the input, two beats in each of steps 0 to 2, and
then waits in the output stage, which also takes the square root of step 3.
The word is complete 120 cycles after the matrix was taken.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - clock; synchronous reset, active low
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - either one opens the clock gates
   * - ``in_valid``, ``in_ready``
     - 1, 1
     - in, out
     - matrix handshake
   * - ``in_data``
     - 384
     - in
     - matrix word, as ``mat_data``
   * - ``in_tag``, ``in_last``, ``in_delta``
     - 12, 1, 10
     - in
     - fields of the QR word, taken with the matrix
   * - ``out_valid``, ``out_ready``
     - 1, 1
     - out, in
     - QR word handshake
   * - ``out_word``
     - 255
     - out
     - QR word, bits 254:0
   * - ``out_zero_pivots``
     - 3
     - out
     - steps whose ``rho`` is below 8 and taken as 0 (0 to 4)
   * - ``out_saturations``
     - 5
     - out
     - parts of R clamped by the 14-bit output saturation, diagonals
       included, which the bound in Widths keeps at 0

Pipeline
--------

Each of steps 0 to 2 holds two matrices in two slots of registers. Slot a
holds a matrix while its pivot, root and reciprocal are found, and slot b
holds the columns that remain while they are projected. At the end of the
beat the columns of slot a other than the pivot move to slot b, and the
columns of slot b move to slot a of the next step. The pivot column is then
no longer needed, so each slot b has one column fewer than its slot a.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Holds
     - Work
   * - Input
     - ``lra_sqrd``
     - the four norms
     - squares the entries of ``in_data`` while it waits, two squarers
   * - Step 0
     - ``lra_sqrd_step``, ``K = 0``
     - slot a 4 columns of 12 bits, slot b 3 columns of 18 bits
     - pivot, unit column q, projection of 3 columns, 3 multipliers
   * - Step 1
     - ``lra_sqrd_step``, ``K = 1``
     - slot a 3 columns of 18 bits, slot b 2 columns of 19 bits
     - the same for 2 columns, 2 multipliers
   * - Step 2
     - ``lra_sqrd_step``, ``K = 2``
     - slot a 2 columns of 19 bits, slot b 1 column of 20 bits
     - the same for 1 column, 1 multiplier
   * - Output
     - ``lra_sqrd``
     - the QR word
     - root of the last norm, ``r[3][3]``
   * - Shared
     - ``lra_isqrt``, ``lra_recip``
     - 
     - one square root and one reciprocal for all steps

A column carries its label (its column of H) and the rounded coefficients of
the earlier steps. When a step takes a column as its pivot, the column's
coefficients become column k of R, so R is complete without any reordering
when the last column reaches the output stage.

Step k starts its beat k cycles ahead of the global beat. Its boundary is the
end of phase ``18 - k``, and the output stage's boundary is the end of
phase 15. The offset lets the four users of the square root and the three
users of the reciprocal issue in different phases.

Step schedule
-------------

The table counts cycles from the step's boundary. Cycles 0 to 18 fall in
slot a and cycles 19 to 36 in slot b. A multiplier result enters its register
four cycles after the operands are chosen, one cycle for the operands and two
for the two-stage multiplier and one for the sum that uses it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - pivot of least norm, ties to the lower column
   * - 1 to 6
     - square root of the pivot's norm
   * - 7
     - ``rr[k][k]``, the zero pivot check (``rho`` below 8) and the scaling
       of ``nrecip``
   * - 8 to 13
     - reciprocal
   * - 14
     - mantissa, at most ``2**18 - 1``
   * - 15 to 18
     - q, one row in each cycle, on the first multiplier
   * - 19 to 22
     - ``conj(q[i]) * a[i][j]`` of one row for every column, summed into
       ``rr[k][j]``
   * - 26
     - ``rr[k][j]`` complete and rounded to the QR scale
   * - 26 to 29
     - ``a[i][j] - (q[i] * rr[k][j]) >> 16``, one row in each cycle
   * - 30 to 33
     - norm of each updated row
   * - 36
     - norms complete, and the next step takes its pivot in cycle 37

The budget of one beat is set by the multipliers. In each beat a step's
multipliers serve the matrix in slot b in cycles 0 to 3, 7 to 10 and 11 to 14
of the beat, and the first multiplier serves the matrix in slot a in cycles
15 to 18. That is 12 of 19 cycles for most multipliers and 16 for the first.
Cycles 4 to 6 wait for the last row of ``rr``. The step is as long as its
chain of dependent results allows, 37 cycles from one pivot to the next, and
the next step starts one cycle earlier in the beat to fit it.

.. list-table:: Shared square root and reciprocal, by global phase
   :header-rows: 1

   * - User
     - Square root issued
     - Root taken
     - Reciprocal issued
     - Reciprocal taken
   * - Step 0
     - 1
     - 7
     - 8
     - 14
   * - Step 1
     - 0
     - 6
     - 7
     - 13
   * - Step 2
     - 18
     - 5
     - 6
     - 12
   * - Output stage
     - 17
     - 4
     - 
     - 

Both take six cycles, because their first stage settles four bits
(``LEAD = 4``).

Multipliers
-----------

Each column of slot b has its own complex multiplier (``lra_sqrd_cmul``),
which forms a product of complex operands from three two-stage multipliers in
the Gauss form. The multiplier hands the three products to the step, where
every result is one sum: the coefficient and norm accumulations, and the
update, formed as ``((a << 16) + 0xffff - p) >> 16``, which equals
``a - (p >> 16)``. For q both products take the mantissa, so q needs no
operand sum.

.. list-table::
   :header-rows: 1

   * - Step
     - Complex multipliers
     - Two-stage multipliers
   * - 0
     - 3
     - 6 of 18 x 19 bits, 3 of 19 x 20
   * - 1
     - 2
     - 4 of 19 x 19 bits, 2 of 20 x 20
   * - 2
     - 1
     - 2 of 20 x 20 bits, 1 of 21 x 21
   * - Input
     - 
     - 2 squarers of 12 x 12 bits

That is 18 two-stage multipliers and two squarers.

Widths
------

A part of q is below ``2**16 * 9/8`` in magnitude. ``mant >> (L + 1)`` is at
most ``2**16 / rho``, and a root below 8 is taken as zero, so every ``rho``
that is divided is at least 8 and ``n[s] / rho**2`` stays below (9/8)^2. The
18-bit saturation of q therefore never clamps and the unit leaves it out. The
update multiplies the component of a column along q by ``1 - |q|**2 / 2**32``,
whose magnitude stays below 0.27, and keeps the rest of the column. No update
lengthens a column beyond the truncation of its parts, one unit of 2^-4 each.
A column of H is at most 92,682 units long, so the working parts stay within
18 bits at every step, the parts of ``rr[k][j]`` stay below 104,300 units, and
the 14-bit output saturation of R never clamps. The widths below, which the
registers and multipliers keep, are bounds with margin.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Step 0
     - Step 1
     - Step 2
     - Output
   * - Column parts taken
     - 12 bits of H
     - 18
     - 19
     - 
   * - Column parts after the update
     - 18
     - 19
     - 20
     - 
   * - ``rr[k][j]`` parts
     - 18
     - 19
     - 20
     - 
   * - Norms taken
     - 34
     - 34
     - 36
     - 38

Flow control
------------

The unit takes a matrix only in phase 18 of a beat. It raises ``in_ready`` in
phase 18 when ``in_valid`` was high in phase 0 of the same beat, because it
reads ``in_data`` in phases 1 to 16 to form the column norms. The matrix word
must therefore stay unchanged while ``in_valid`` is high, as the stream rules
require. A matrix that arrives after phase 0 waits for the next beat.

``out_valid`` rises in phase 5, when the output stage has added ``r[3][3]``.
When step 2 hands over the next matrix in phase 15 and the previous word has
not been taken, every stage and the shared units hold until it is. The hold is
one register (``run``), decided a cycle ahead, so that ``out_ready`` reaches
no enable in the same cycle. At full rate the unit takes a matrix every 19
cycles and returns each word 120 cycles after it took the matrix.
``in_ready`` and ``out_valid`` are low while ``rst_n`` is low, and the
matrices in flight are lost.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enabled while
   * - Step 0
     - input squarers and norms, step 0
     - ``run`` and a matrix is read at the input or held in step 0
   * - Step 1
     - step 1
     - ``run`` and a matrix is in slot b of step 0 or in step 1
   * - Step 2
     - step 2
     - ``run`` and a matrix is in slot b of step 1 or in step 2
   * - Output
     - the QR word and its counts
     - ``run`` and a matrix is in slot b of step 2 or in the output stage

Beneath these gates each register group that is written in only a few
cycles of the beat has a gate of its own, which takes the place of the hold
paths of its registers. A step has 15 of them (slot a and the fields that
move with it, the count of saturations, the pivot, the root, the mantissa,
the coefficients, the accumulators, and each row of q and of slot b), and the
input norms and the output word have five more, 54 gates in all.

The test enable of every gate is ``scan_en | test_mode``. The beat, the valid
bits of the slots and the shared square root and reciprocal run on the clock
itself. Only these control registers are reset.
