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
     - two banks, each field group behind its own clock gate
   * - Load
     - ``lra_tile_load``
     - port edge
     - converts the input register into a free bank
   * - Unload
     - ``lra_tile_unload``
     - port edge
     - converts a reduced bank into the output register
   * - Output register
     - ``lra_tile_unload``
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

Two units lend their arithmetic while it is idle. Size reduction runs its
products on the multipliers of rotation cell 2, which the rotation needs only
from cycle 17 of a phase. The load unit takes the reciprocal of the boundary
cell in every cycle in which no pair hands it a B.

Register file
-------------

Each bank holds the fields below. The phase engine reads and writes the bank
that it reduces, the load unit writes the other bank and the unload unit reads
it. Each group of fields that is written together has its own clock gate, so
the flip-flops need no enable: one gate for each entry of U, each weight,
each column of T, the side fields and each count, 17 to a bank.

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

A loaded weight is a square of at least one. A swap sets ``d[p] = B`` with
``B >= 1`` and raises ``d[q]`` by ``d[p] / B``, so every nonzero weight stays
between 2^-18 and 2^27 and the 10-bit exponent cannot wrap. The boundary cell
forms its intermediate exponents with 12 bits.

Phase schedule
--------------

A phase occupies 24 cycles. Cycle 0 is the cycle in which the phase engine
reads R from the bank, and every write of the phase has landed by the end of
cycle 23. Writes land at the end of the cycle named in the tables. The
schedule is the same whether a pair swaps or not. A rejected swap only clears
the write enables of the boundary cell and the rotation cells for that pair.

The boundary cell is a pipeline that takes one pair per cycle. The phase
engine reads the coefficient mu of each pair from the bank in the cycle
before the pair enters, so the squares start from a register. For the first
pair of a matrix it reads the bank that is about to start. The stages of a
pair that enters in cycle ``e`` are:

.. list-table:: Boundary cell, pair entering in cycle e
   :header-rows: 1

   * - Cycle
     - Operation
   * - e
     - partial squares of re(mu) and im(mu), delta normalized
   * - e + 1
     - ``|mu|^2`` summed, product delta d[p]
   * - e + 2
     - ``|mu|^2`` normalized, product d[p] d[q]
   * - e + 3
     - product ``|mu|^2 d[p]``, delta d[p] normalized, exponent gap of B
   * - e + 4
     - d[p] d[q] normalized
   * - e + 5
     - B summed and normalized into the reciprocal's input register
   * - e + 6
     - Lovász compare gives the swap, reciprocal of B starts
   * - e + 13
     - v normalized, products d[p] v and d[q] v
   * - e + 14
     - product d[p] d[q] v
   * - e + 15
     - ga and gb normalized, gb flushed, products of mu and ga, word 0 formed
   * - e + 16
     - word 0 leaves, new d[q] normalized
   * - e + 17
     - word 1 leaves, d[p] and d[q] written
   * - e + 18
     - word 2 leaves

The reciprocal takes seven cycles and each product two. The Lovász compare
and the reciprocal both start from the registered B, so the check costs no
cycle of its own. Two multipliers (G and H) take all products from e + 1 on,
and a pair that enters three cycles after another never meets it on one.

A word that leaves the boundary cell in cycle ``W`` is in the word register of
rotation cell k in cycle ``W + k``. Rotation cells 2 and 3 register the
operands of each product in the cycle before its word arrives, from the word
on its way in and from the column in the bank. The stages, counted from the
cycle ``a`` in which word 0 is in the cell, are:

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
     - gb term shifted, new u[p][j] summed and clamped, both entries written

Rotation cell 1 always holds column q, whose entries are the constants
``a = 1 << 12`` and ``b = 0``. Its result is gA shifted by ``ga.e + 12`` and
clamped, so it needs no multiplier. It forms the result in cycle ``a + 1``
and writes it in cycle ``a + 2``.

Size reduction takes one complex product a cycle. It reads the operands from
the bank in cycle ``c``, runs the three real products on multipliers 0 to 2 of
rotation cell 2 and clamps the result into a register in cycle ``c + 4``.
The exchanges are written when both the results and the swap are on hand.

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
     - register file, size reduction, boundary cell
     - R read, m01 and m23 rounded, pair (0, 1) enters
   * - 0 to 3
     - size reduction
     - m01 t[i][0], one row a cycle
   * - 3
     - boundary cell
     - pair (2, 3) enters
   * - 4, 5
     - size reduction
     - m23 u[0][2], m23 u[1][2]
   * - 6 to 9
     - size reduction
     - m23 t[i][2], one row a cycle
   * - 6
     - boundary cell
     - swap of (0, 1)
   * - 8
     - size reduction
     - T columns 0 and 1 written, exchanged on a swap, reduced u[0][1]
       written
   * - 9
     - boundary cell
     - swap of (2, 3)
   * - 14
     - size reduction
     - T columns 2 and 3, u[0][2], u[0][3], u[1][2] and u[1][3] written,
       exchanged on a swap, reduced u[2][3] written
   * - 16 to 18
     - boundary cell
     - words of (0, 1)
   * - 17
     - boundary cell
     - d[0] and d[1] written
   * - 19
     - rotation cell 1
     - u[0][1] written
   * - 19 to 21
     - boundary cell
     - words of (2, 3)
   * - 20
     - boundary cell
     - d[2] and d[3] written
   * - 22
     - rotation cells 1 and 2
     - u[2][3], u[0][2] and u[1][2] written
   * - 23
     - rotation cell 3
     - u[0][3] and u[1][3] written, last write of the phase

.. list-table:: Even phase
   :header-rows: 1

   * - Cycle
     - Unit
     - Operation
   * - 0
     - register file, size reduction, boundary cell
     - R read, m12 rounded, pair (1, 2) enters
   * - 0 to 3
     - size reduction
     - m12 t[i][1], one row a cycle
   * - 4
     - size reduction
     - m12 u[0][1]
   * - 6
     - boundary cell
     - swap of (1, 2)
   * - 9
     - size reduction
     - T columns 1 and 2 and u[0][1] and u[0][2] written, exchanged on a
       swap, reduced u[1][2] written
   * - 16 to 18
     - boundary cell
     - words of (1, 2)
   * - 17
     - boundary cell
     - d[1] and d[2] written
   * - 19
     - rotation cell 1
     - u[1][2] written
   * - 22
     - rotation cell 2
     - u[1][3] and u[2][3] written, last write of the phase

The odd phase has its last write in cycle 23 and the even phase in cycle 22.
The saturations of a write are added to the bank's count one cycle later. An
assertion in ``lra_tile_phase`` fails if a write lands more than 23 cycles
after the read of its phase, or after the next phase has begun.

Matrix timing
-------------

A matrix takes six phases, 144 cycles. The phase engine starts the other
bank in the cycle after the last phase if that bank is loaded, so the bank
swap costs no cycle and a tile fed without pause returns a result every 144
cycles. That is within the budget of 152 cycles per matrix, and eight tiles
take a matrix every 18 cycles.

The unload and the load of a bank run while the other bank is reduced. A load
starts in the first cycle in which the input register holds a word and a bank
is free, and its cycle 0 is the next one. With a bank free, that is the second
cycle after the one in which ``in_valid`` and ``in_ready`` are both high. An
unload starts in the first cycle in which a bank is reduced and the output
register is empty, and its cycle 0 is the next one. A bank counts as reduced
from the cycle after the last cycle of its sixth phase.

.. list-table:: Load, cycles from the start
   :header-rows: 1

   * - Cycle
     - Operation
   * - 0 to 3
     - r[i][i] normalized, one row a cycle
   * - 1 to 4
     - squares of r[i][i], reciprocal of row i handed to the boundary cell
   * - 4 to 7
     - d[i] written
   * - 9 to 12
     - gain w of row i on hand
   * - 10 to 21
     - products of r[i][j] and w, one part a cycle
   * - 14 to 24
     - u[i][j] written, an entry with its imaginary part
   * - 25
     - bank loaded, input register free

A cycle in which a pair hands B to the reciprocal delays the next row of the
load by one cycle. Only a delay of row 0 reaches the products, so a load takes
25 or 26 cycles.

.. list-table:: Unload, cycles from the start
   :header-rows: 1

   * - Cycle
     - Operation
   * - 0 to 3
     - d[i] aligned to an even exponent, one row a cycle
   * - 1
     - T clamped to 5 bits into the output register
   * - 1 to 4
     - square root of row i starts
   * - 8 to 11
     - s of row i on hand
   * - 9 to 12
     - r[i][i] rounded and clamped into the output register
   * - 9 to 20
     - products of u[i][j] and s, one part a cycle
   * - 13 to 24
     - r[i][j] rounded and clamped into the output register
   * - 25
     - bank free, ``out_valid`` high

Both fit many times over in the 144 cycles of the other bank.

Multipliers per rotation cell
-----------------------------

A column update takes eight real products: three for mu b, three for gA a and
two for gb b, each complex product in its three-multiplier form. Product k
(counted in that order) runs on multiplier ``k mod MULTIPLIERS``, and the
products that size reduction borrows run on multipliers 0 to 2. Each group of
products issues in the cycle in which its word is in the cell, the earliest
cycle that the word allows. A multiplier of a rotation cell cuts both of its
operands in halves and forms the four partial products in its first stage,
which keeps that stage short, and sums them in its second.

``MULTIPLIERS`` is 3 by default, which brings the tile nearest its planned
size. The values 3 to 6 give the same bounds:

.. list-table::
   :header-rows: 1

   * - MULTIPLIERS
     - Products issued in cycles a, a + 1, a + 2
     - Inputs per multiplier
     - Cycles per phase
     - Cycles per matrix
   * - 3
     - 3, 3, 2
     - 3 or 4
     - 24
     - 144
   * - 4
     - 3, 3, 2
     - 2 or 3
     - 24
     - 144
   * - 5
     - 3, 3, 2
     - 1 or 3
     - 24
     - 144
   * - 6
     - 3, 3, 2
     - 1 to 3
     - 24
     - 144

The bounds are equal because the parameter words arrive one per cycle, and a
group of products cannot issue before its word. Three multipliers already
take each group in the cycle of its word, so more find no earlier cycle
and only narrow the operand multiplexers, at the cost of area. Fewer than
three would delay the gb b products.

Clock gates and reset
---------------------

The clock gates are ``lra_clock_gate`` instances: 17 in each bank, one for
each field group, enabled in the cycles in which the group is written, and
one for the Givens array, enabled while a phase runs or the load unit has a
reciprocal in flight. The test enable of every gate is
``test_mode | scan_en``, so scan shifts through all registers.

``rst_n`` is synchronous. It clears the flag of the input register and gates
``in_ready`` and ``out_valid``, and a register copies it to reset the rest of
the tile one cycle later. The output register is therefore cleared one edge
after the first edge with ``rst_n`` low, and a reset of one cycle would leave
``out_valid`` high in the first cycle after the release, with the result from
before the reset. This is why ``rst_n`` has a minimum width (Interface, Tile
ports), and the top holds it low for at least three cycles. The reset empties
the input register, both banks and the output register and stops the phase
engine. ``scan_out`` is tied low in the RTL, because the chains are stitched
after synthesis.

Counts
------

The load unit writes the zero pivots and saturations of the load into the
bank. The phase engine adds one zero pivot for each swap with ``B < 1`` and
one saturation for each part that a size reduction or a written rotation
clamps. The unload unit adds the parts that it clamps and writes both counts
into the result, saturated to 15 and 63.
