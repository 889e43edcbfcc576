Tile
====

The tile (``lra_tile``) reduces one QR word at a time with three sweeps of
complex LLL and returns the result word of the interface chapter. It holds two
banks of registers. While the phase engine reduces the matrix in one bank, the
other bank is unloaded into the output register and then loaded with the next
matrix from the input register. Every number that the tile computes is
defined in the arithmetic chapter, and the RTL is bit-exact with the reference
model.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Band of the floorplan
     - Function
   * - Input register
     - ``lra_tile``
     - port edge
     - holds one QR word from ``in_data``
   * - Register file
     - ``lra_tile_regfile``, ``lra_tile_bank`` (2)
     - port edge
     - two banks, each behind its own clock gate
   * - Load
     - ``lra_tile_load``
     - port edge
     - converts the input register into a free bank
   * - Unload
     - ``lra_tile_unload``
     - port edge
     - converts a reduced bank into the output register
   * - Output register
     - ``lra_tile``
     - port edge
     - holds one result for ``out_data``
   * - Phase engine
     - ``lra_tile_phase``
     - middle
     - schedule, write-back and counts of the six phases
   * - Size reduction
     - ``lra_tile_size_reduce``
     - middle
     - rounding of mu, updates of U and T, exchanges
   * - Givens array
     - ``lra_givens_array``
     - north, west to east
     - boundary cell, then rotation cells 1 to 3, behind one clock gate
   * - Boundary cell
     - ``lra_boundary_cell``
     - north, west end
     - Lovász check, reciprocal, gains and the three parameter words
   * - Rotation cell
     - ``lra_rotation_cell`` (3)
     - north
     - updates rows p and q of one column

Register file
-------------

Each bank holds the fields below. The phase engine reads and writes the bank
that it reduces, the load unit writes the other bank and the unload unit reads
it. A bank's clock is enabled only in the cycles in which one of the units
writes it.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - ``d[0..3]``
     - 4 x (18 + 10)
     - weights, F18 mantissa and a 10-bit signed exponent
   * - ``u[i][j]``, ``i < j``
     - 6 x 52
     - U26 real and imaginary parts
   * - ``t[i][j]``
     - 16 x 20
     - T parts, 10 bits each
   * - tag, order, last, delta
     - 12 + 8 + 1 + 10
     - side fields of the QR word
   * - zero pivots, saturations
     - 4 + 6
     - counts of load and phases, both saturating

A weight only falls below the least weight of the load where a swap meets
``d[q] = 0``, and then by at most 2^-25. Nine pairs per matrix keep every
exponent above -260, so the 10-bit exponent cannot wrap. The boundary cell
forms its intermediate exponents with 12 bits.

Phase schedule
--------------

A phase occupies 24 cycles. Cycle 0 is the cycle in which the phase engine
reads R from the bank, and every write-back of the phase has completed by the
end of cycle 23. Writes land at the end of the cycle named in the tables, so
the next phase reads the new values. The schedule is the same whether a pair
swaps or not. A rejected swap only clears the write enables of the
boundary cell and the rotation cells for that pair.

The boundary cell is a pipeline that takes one pair per cycle. The stages of a
pair that enters in cycle ``e`` are:

.. list-table:: Boundary cell, pair entering in cycle e
   :header-rows: 1

   * - Cycle
     - Operation
   * - e
     - squares of re(mu) and im(mu), product d[p] d[q], delta normalized
   * - e + 1
     - product delta d[p]
   * - e + 2
     - ``|mu|^2`` summed and normalized, d[p] d[q] normalized
   * - e + 3
     - product ``|mu|^2 d[p]``, delta d[p] normalized
   * - e + 5
     - B summed and normalized
   * - e + 6
     - Lovász compare gives the swap, reciprocal of B starts
   * - e + 11
     - v normalized, products d[p] v, d[q] v and d[p] d[q] v
   * - e + 13
     - ga, gb and new d[q] normalized, gb flushed, products of mu and ga,
       word 0 formed
   * - e + 14, e + 15, e + 16
     - words 0, 1 and 2 leave the boundary cell

The reciprocal takes five cycles and each product two. The Lovász compare and
the reciprocal both start from the registered B, so the check costs no cycle
of its own.

A word that leaves the boundary cell in cycle ``W`` is in the word register of
rotation cell k in cycle ``W + k``. Rotation cells 2 and 3 take the stages
below, counted from the cycle ``a`` in which word 0 is in the cell.

.. list-table:: Rotation cell, word 0 in cycle a
   :header-rows: 1

   * - Cycle
     - Operation
   * - a
     - three products of mu b
   * - a + 1
     - three products of gA a
   * - a + 2
     - two products of gb b, new u[q][j] clamped
   * - a + 3
     - gA term shifted by ga.e and clamped to 28 bits
   * - a + 4
     - gb term shifted by gb.e
   * - a + 5
     - new u[p][j] summed, clamped and written with new u[q][j]

Rotation cell 1 always holds column q, whose entries are the constants
``a = 1 << 12`` and ``b = 0``. Its result is gA shifted by ``ga.e + 12`` and
clamped, so it needs no multiplier. It forms the result in cycle ``a + 1``
and writes it in cycle ``a + 2``.

In the odd phase pair (0, 1) enters the boundary cell in cycle 0 and pair
(2, 3) in cycle 3, so that the six words leave on consecutive cycles. Pair
(2, 3) writes its size reduction and exchange before rotation cells 2 and 3
take their columns from the bank.

.. list-table:: Odd phase
   :header-rows: 1

   * - Cycle
     - Unit
     - Operation
   * - 0
     - register file, size reduction
     - R read, m01 and m23 rounded, reduced mu kept
   * - 0
     - boundary cell
     - pair (0, 1) enters
   * - 1, 2
     - size reduction
     - m23 u[0][2], then m23 u[1][2], and m01 t[i][0] two rows a cycle
   * - 3
     - boundary cell
     - pair (2, 3) enters
   * - 3, 4
     - size reduction
     - m23 t[i][2] two rows a cycle, new u[0][3] and u[1][3] clamped
   * - 6
     - boundary cell
     - swap of (0, 1)
   * - 7
     - size reduction
     - T columns 0 and 1 written, exchanged on a swap, reduced u[0][1]
       written
   * - 9
     - boundary cell
     - swap of (2, 3)
   * - 10
     - size reduction
     - T columns 2 and 3, u[0][2], u[0][3], u[1][2] and u[1][3] written,
       exchanged on a swap, reduced u[2][3] written
   * - 11
     - rotation cells 2 and 3
     - a = u[0][j] and b = u[1][j] taken from the bank
   * - 14 to 16
     - boundary cell
     - words of (0, 1), d[0] and d[1] written
   * - 17
     - rotation cell 1
     - u[0][1] written
   * - 17 to 19
     - boundary cell
     - words of (2, 3), d[2] and d[3] written in cycle 17
   * - 20
     - rotation cell 1
     - u[2][3] written
   * - 21
     - rotation cell 2
     - u[0][2] and u[1][2] written
   * - 22
     - rotation cell 3
     - u[0][3] and u[1][3] written, last write of the phase

.. list-table:: Even phase
   :header-rows: 1

   * - Cycle
     - Unit
     - Operation
   * - 0
     - register file, size reduction
     - R read, m12 rounded, reduced mu kept
   * - 0
     - boundary cell
     - pair (1, 2) enters
   * - 1
     - size reduction
     - m12 u[0][1], and m12 t[i][1] two rows a cycle in cycles 1 and 2
   * - 3
     - size reduction
     - new u[0][2] clamped
   * - 6
     - boundary cell
     - swap of (1, 2)
   * - 7
     - size reduction
     - T columns 1 and 2 and u[0][1] and u[0][2] written, exchanged on a swap,
       reduced u[1][2] written
   * - 11
     - rotation cell 2
     - a = u[1][3] and b = u[2][3] taken from the bank
   * - 14 to 16
     - boundary cell
     - words of (1, 2), d[1] and d[2] written in cycle 14
   * - 17
     - rotation cell 1
     - u[1][2] written
   * - 21
     - rotation cell 2
     - u[1][3] and u[2][3] written, last write of the phase

The odd phase has its last write in cycle 22 and the even phase in cycle 21,
so each leaves one or two cycles of the 24 unused. An assertion in
``lra_tile_phase`` fails if any write of a phase lands more than 23 cycles
after its read.

Matrix timing
-------------

A matrix takes six phases, 144 cycles. The phase engine starts the other
bank in the cycle after the last phase if that bank is loaded, so the bank
swap costs no cycle and a tile fed without pause returns a result every 144
cycles. That is within the budget of 152 cycles per matrix, and eight tiles
take a matrix every 18 cycles.

The unload and the load of a bank run while the other bank is reduced.

.. list-table:: Load, cycles from the start
   :header-rows: 1

   * - Cycle
     - Operation
   * - 0 to 3
     - r[i][i] normalized, one row a cycle
   * - 1 to 4
     - reciprocal of r[i][i] starts, square of r[i][i] starts
   * - 3 to 6
     - d[i] written
   * - 6 to 9
     - w of row i ready
   * - 6 to 11
     - products of r[i][j] and w, two parts a cycle (row 0 from cycle 6, row 1
       from cycle 9, row 2 in cycle 11)
   * - 8 to 13
     - u[i][j] written
   * - 14
     - bank loaded, input register free

.. list-table:: Unload, cycles from the start
   :header-rows: 1

   * - Cycle
     - Operation
   * - 0 to 3
     - d[i] aligned to an even exponent, one row a cycle
   * - 1 to 4
     - square root of row i starts
   * - 6 to 9
     - s of row i ready, r[i][i] rounded
   * - 6 to 11
     - products of u[i][j] and s, two parts a cycle
   * - 8 to 13
     - r[i][j] rounded and clamped into the output register
   * - 14
     - bank free, ``out_valid`` high

The load and the unload take 14 cycles each, so both fit easily in the
144 cycles of the other bank.

Multipliers per rotation cell
-----------------------------

A column update takes eight real products: three for mu b, three for gA a and
two for gb b, each complex product in its three-multiplier form. Product k
(counted in that order) runs on multiplier ``k mod MULTIPLIERS``. Each group
of products issues in the cycle in which its word is in the cell, which is
the earliest cycle that the word allows.

.. list-table::
   :header-rows: 1

   * - MULTIPLIERS
     - Products issued in cycles a, a + 1, a + 2
     - Inputs per multiplier
     - Cycles per phase
     - Cycles per matrix
   * - 3
     - 3, 3, 2
     - 3
     - 24
     - 144
   * - 4
     - 3, 3, 2
     - 2
     - 24
     - 144
   * - 5
     - 3, 3, 2
     - 2 or 1
     - 24
     - 144
   * - 6
     - 3, 3, 2
     - 2 or 1
     - 24
     - 144

The words arrive one per cycle and each group waits for its own word, so
three multipliers already keep pace with them. Fewer than three would delay
the gb b products by a cycle for each missing multiplier. More than three do
not shorten the schedule. They only narrow the operand multiplexers in front
of the multipliers, at the cost of area.

Clock gates and reset
---------------------

Each bank has its own clock gate (``lra_clock_gate``), enabled in the cycles
in which the bank is written. The Givens array has one more, enabled while a
phase runs. The test enable of every gate is ``test_mode | scan_en``, so scan
shifts through all registers.

``rst_n`` is synchronous. It empties the input register, both banks and the
output register and stops the phase engine. ``in_ready`` and ``out_valid`` are
gated with ``rst_n``, so both are low in every cycle in which ``rst_n`` is
low. ``scan_out`` is tied low in the RTL, because the chains are stitched
after synthesis.

Counts
------

The load unit writes the zero pivots of the load into the bank. The phase
engine adds one for each swap with ``B = 0`` and one saturation for each part
that a size reduction or a written rotation clamps. The unload unit adds the
parts that it clamps and writes both counts into the result, saturated to 15
and 63.
