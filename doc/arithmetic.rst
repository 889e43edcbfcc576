Arithmetic
==========

This chapter defines every number that the design computes, to the bit.
The reference model and the RTL both follow it, so that results can be
compared exactly. A value written ``x >> s`` is an arithmetic shift to the
right, which rounds towards minus infinity. ``sat(x, N)`` clamps ``x`` to the
range of an N-bit two's complement number. ``rnd(x, s)`` is
``(x + 2**(s-1)) >> s`` for ``s >= 1`` and ``x << -s`` otherwise, which
rounds halves upwards. A complex product is always formed exactly and then
shifted part by part. The three-multiplier form of the complex product
(On the Implementation of Adaptive Equalizers for Wireless ATM with an
Extended QR-Decomposition-Based RLS-Algorithm, section 3) gives the same exact
parts as the four-multiplier form, so the choice is free in the RTL.

Channel matrix
--------------

A matrix H has 16 complex entries ``h[i][j]`` (row ``i``, column ``j``, both
counted from 0) with 12-bit signed real and imaginary parts. The design
returns a column order P, a unimodular integer matrix T and an upper
triangular R so that ``H P T`` equals ``Q R`` for a unitary Q, within the error
stated at the end of this chapter.

Sorted QR
---------

Sorted QR is a modified Gram-Schmidt decomposition that takes, at each of four
steps, the remaining column of least norm.

Working columns ``a[j]`` hold signed integers in units of 2^-4, so that
``a[i][j] = h[i][j] << 4`` at the start, when their parts fit in 18 bits.
Because a root below 8 is taken as zero (step 3), every pivot that is divided
gives ``|q|**2 / 2**32`` below (9/8)^2. An update therefore never lengthens a
column beyond the truncation of its parts, and the parts stay within 18 bits
at every step (Sorted QR, Widths).

For step ``k = 0 .. 3`` with the set S of columns not yet taken:

1. Form ``n[j] = sum_i (re(a[i][j])**2 + im(a[i][j])**2)`` exactly for every
   ``j`` in S (units 2^-8; 34, 34, 36 and 38 bits at steps 0 to 3).
2. Take ``s``, the ``j`` in S with the least ``n[j]``. Ties go to the lowest
   original column index. ``order[k] = s``.
3. Form ``rho = isqrt(n[s])``, the exact integer square root rounded down
   (units 2^-4). If ``rho`` is below 8, set ``rho = 0``. ``rr[k][k] = rho``.
4. If ``k = 3``, stop.
5. Form the normalized reciprocal ``(mant, L) = nrecip(rho)`` below. For each
   row ``i`` form ``q[i] = sat((a[i][s] * mant) >> (L + 1), 18)`` part by part
   (units 2^-16). With ``rho = 0``, ``q`` is zero.
6. For each ``j`` in S other than ``s``, in increasing order of ``j``, form
   ``rr[k][j] = (sum_i conj(q[i]) * a[i][j]) >> 16`` part by part (units
   2^-4), and then ``a[i][j] = a[i][j] - ((q[i] * rr[k][j]) >> 16)`` part by
   part, for every row ``i``.
7. Remove ``s`` from S.

``nrecip(x)`` for an unsigned integer ``x`` below 2^18: if ``x = 0`` the
result is ``(0, 0)``. Otherwise ``L`` is the bit length of ``x`` (so
``2**(L-1) <= x < 2**L``), ``xn = x << (18 - L)``, and
``mant = min(floor(2**35 / xn), 2**18 - 1)``. Then ``1/x`` is close to
``mant * 2**-(17 + L)``.

Sorted QR is exact in the sense that every listed product is formed in full.
The truncations are the ones written above.

A root below 8 rounds to a zero diagonal at the QR scale. It is the
truncation residue of a column that depends exactly on the columns already
taken (two equal columns leave a few units of 2^-4), so it is taken as zero.
Its ``q`` is then zero and the later columns keep their parts. Divided
instead, the residue would become a unit column of arbitrary direction, and
the later columns would get projections onto it in a row of R whose diagonal
is 0, which the tile's load deletes (Tile load).

The R that leaves sorted QR is at the QR scale with 14-bit parts:
``r[k][j] = sat(rnd(rr[k][j], 4), 14)`` for each part, ``k <= j``. The
diagonal is real and never negative. Column ``l`` of R is the column taken at
step ``l``, so ``r[k][l]`` is formed from ``rr[k][order[l]]``. Only this
output saturation is counted, because the 18-bit saturation of ``q`` cannot
clamp. By the same bound no part of R reaches the output saturation either,
so sorted QR adds no saturations to the count. Each ``rho = 0`` at steps 0
to 3, after the rule of step 3, counts one zero pivot.

Tile internal form
------------------

The tile keeps R in square-root-free form, ``R = D**(1/2) U``, where D is
diagonal with weights ``d[i] = r[i][i]**2`` and U is unit upper triangular
with ``u[i][j] = r[i][j] / r[i][i]``.

.. list-table:: Internal formats
   :header-rows: 1

   * - Quantity
     - Format
   * - ``u[i][j]``, ``i < j``
     - complex, 26-bit signed parts, 12 fraction bits (``U26``)
   * - ``d[i]``
     - unsigned float ``F18``: an 18-bit mantissa ``m`` and an integer
       exponent ``e``, value ``m * 2**e``, with ``2**17 <= m < 2**18`` or
       ``m = 0, e = 0``
   * - ``t[i][j]``
     - complex, 10-bit signed parts, integer
   * - coefficient ``mu`` after size reduction
     - complex, 12-bit signed parts, 12 fraction bits, so each part lies in
       [-0.5, 0.5)
   * - delta
     - 10-bit unsigned, value ``delta / 1024``

Under the ``B < 1`` rule of the phase below, every nonzero weight stays
between 2^-18 and 2^27, so its exponent fits 10 signed bits.

Float operations on ``F18``:

* ``norm(x, e)`` for an integer ``x >= 0``: zero gives ``(0, 0)``. Otherwise
  with ``L`` the bit length of ``x``, the mantissa is ``x >> (L - 18)`` when
  ``L > 18`` and ``x << (18 - L)`` otherwise, and the exponent is
  ``e + L - 18``.
* ``fmul(a, b) = norm(a.m * b.m, a.e + b.e)``.
* ``fadd(a, b)``: a zero operand gives the other. Otherwise with
  ``E = max(a.e, b.e)``, ``fadd = norm((a.m >> (E - a.e)) + (b.m >> (E - b.e)), E)``,
  where a shift of 18 or more gives 0.
* ``flt(a, b)`` is the exact comparison ``value(a) < value(b)``.
* ``frecip(a)``: zero gives zero, else ``norm(floor(2**35 / a.m), -35 - a.e)``.
* ``fscale(g, x)`` for a float or block-float gain ``g`` and a signed integer
  ``x``: ``(x * g.m) << g.e`` when ``g.e >= 0`` and ``(x * g.m) >> -g.e``
  otherwise.

Load
----

The tile loads R at the QR scale (14-bit parts) from the matrix word.

* ``d[i] = norm(r[i][i]**2, 0)``.
* ``w = frecip(norm(r[i][i], 0))``, and
  ``u[i][j] = sat(fscale(w', r[i][j]), 26)`` part by part, where ``w'`` is
  ``w`` with its exponent raised by 12.
* A diagonal entry that is zero or negative gives ``d[i] = 0`` and a zero
  row of U, and counts one zero pivot.
* T is the identity.

Phase
-----

A sweep is an odd phase followed by an even phase, and a matrix takes three
sweeps. The odd phase works on the pairs (0, 1) and (2, 3), the even phase on
(1, 2). For a pair ``(p, q)`` with ``q = p + 1``, from the values in the
register file at the start of the phase:

1. Size reduction. ``m = ((mu + 2048) >> 12)`` part by part, where ``mu`` is
   ``u[p][q]`` (a Gaussian integer, rounding halves upwards). Then
   ``u[p][q] = u[p][q] - (m << 12)``, which fits the coefficient format. For
   every row ``i < p``: ``u[i][q] = sat(u[i][q] - m * u[i][p], 26)``. For every
   row ``i``: ``t[i][q] = sat(t[i][q] - m * t[i][p], 10)``.
2. Lovász check, with ``mu`` now the reduced ``u[p][q]``:
   ``B = fadd(d[q], fmul(norm(re(mu)**2 + im(mu)**2, -24), d[p]))`` and
   ``swap = flt(B, fmul(norm(delta, -10), d[p]))``.
3. Without a swap the pair is done.
4. With a swap, the boundary cell forms the parameters:

   * ``B >= 1``: ``v = frecip(B)``, ``ga = fmul(d[p], v)``,
     ``gb = fmul(d[q], v)``, new ``d[q] = fmul(fmul(d[p], d[q]), v)``, new
     ``d[p] = B``. The complex gain ``gA`` has parts
     ``(re(mu) * ga.m) >> 12`` and ``(-im(mu) * ga.m) >> 12`` (18-bit signed)
     and the exponent ``ga.e``.
   * ``B < 1``, that is ``B.m = 0`` or ``B.e < -17`` (a zero pivot, counted):
     ``gA = 0``, ``gb = (2**17, -17)`` (exactly one), ``mu`` is sent as it
     is, and the weights are exchanged. A weight below one QR unit squared
     can only be the residue of rounding, because the loaded weights are
     whole numbers and the least weight never falls in exact arithmetic, so
     such a pivot is taken as zero rather than divided by.

   ``gb`` is flushed to zero when ``gb.e < -50``. A zero ``ga`` or ``gb``
   has ``m = 0, e = 0`` like every zero F18, so a zero-pivot swap
   carries ``ga.e + 17 = 17`` in parameter word 0 and a flushed ``gb``
   carries ``gb.e + 50 = 50``.
5. Columns ``p`` and ``q`` are exchanged in T and in every row ``i < p`` of U.
6. The rotation cells update rows ``p`` and ``q`` of every column ``j > p``.
   Column ``q`` takes the constants ``a = 1 << 12`` and ``b = 0``, and column
   ``j > q`` takes ``a = u[p][j]``, ``b = u[q][j]``, after any earlier step of
   the same phase (below). Each cell forms

   * ``w = (mu * b) >> 12`` part by part,
   * new ``u[q][j] = sat(a - w, 26)``,
   * new ``u[p][j] = sat(sat(fscale(gA, a), 28) + sat(fscale(gb, b), 28), 26)``,
     where ``fscale(gA, a)`` is the exact complex product of ``gA``'s
     mantissas with ``a``, shifted part by part.

   Column ``q`` so receives ``u[p][q] = gA * 2**12`` in U's units.
   The inner ``sat(fscale(gb, b), 28)`` never clamps, because ``gb <= 1``
   keeps the term within the 26 bits of ``b``.

In the odd phase, pair (2, 3) is applied in full before pair (0, 1) rotates.
Both pairs decide from the values at the start of the phase, because neither
changes what the other reads. Pair (2, 3)'s size reduction and exchange write
``u[0][2], u[0][3], u[1][2], u[1][3]`` first, and pair (0, 1)'s rotation cells
2 and 3 then read and write them. The writer of each entry in each phase is:

.. list-table:: Writers of the register file
   :header-rows: 1

   * - Entry
     - Odd phase
     - Even phase
   * - ``d[0], d[1], u[0][1]``
     - boundary cell and rotation cell 1 for pair (0, 1)
     - ``d[1]`` by the boundary cell for pair (1, 2), ``u[0][1]`` by the
       exchange of pair (1, 2), ``d[0]`` unchanged
   * - ``u[0][2], u[0][3], u[1][2], u[1][3]``
     - rotation cells 2 and 3 for pair (0, 1) on a swap, else size reduction
       and exchange of pair (2, 3)
     - ``u[0][2]`` by size reduction and exchange of pair (1, 2);
       ``u[1][2]`` by rotation cell 1 or size reduction; ``u[1][3]`` by
       rotation cell 2
   * - ``d[2], d[3], u[2][3]``
     - boundary cell and rotation cell 1 for pair (2, 3)
     - ``d[2]`` by the boundary cell, ``u[2][3]`` by rotation cell 2
   * - ``u[0][1]`` exchange with ``u[0][2]``
     - not applicable
     - exchange of pair (1, 2)
   * - T
     - size reduction and exchange of both pairs (columns 0 to 3)
     - size reduction and exchange of pair (1, 2)

Rotation parameters
-------------------

The boundary cell sends each swap's parameters along the Givens array as
three 36-bit words on consecutive cycles, and each cell registers them and
passes them to the next cell one cycle later.

.. list-table:: Parameter words
   :header-rows: 1

   * - Word
     - Bits 35:24
     - Bits 23:12
     - Bits 11:0
   * - 0
     - ``im(mu)``, 12-bit signed fraction
     - ``re(mu)``, 12-bit signed fraction
     - ``ga.e + 17`` in bits 11:6, ``gb.e + 50`` in bits 5:0, both unsigned
   * - 1
     - ``im(gA)``, bits 17:6
     - ``re(gA)``, bits 17:6
     - ``im(gA)`` bits 5:0 in 11:6, ``re(gA)`` bits 5:0 in 5:0
   * - 2
     - zero
     - ``gb.m`` bits 17:6
     - ``gb.m`` bits 5:0 in 5:0, bits 11:6 zero

With mu not zero, ``ga <= 1/|mu|**2 <= 2**24``, so ``ga.e + 17`` is at most
about 24. With mu = 0 the gain gA is zero, and the model and the RTL both
send ``ga.e + 17`` modulo 64 (its low six bits), which then has no effect.

The word holds the coefficient as two 12-bit fractions, as planned. The weight
ratio does not travel as one 12-bit float, because a rotated entry formed as
``b + w m (a - m b)`` loses hundreds of LSBs to cancellation where ``w`` has a
7-bit mantissa. The two gains ``gA`` and ``gb`` are formed at full precision
instead and applied to the original rows.

Unload
------

The tile writes R at the QR scale times 2^-2, rounded, with 12-bit parts.

* ``s = fsqrt(d[i])``: with ``e' = d.e`` and ``m' = d.m`` when ``d.e`` is
  even, or ``e' = d.e - 1`` and ``m' = 2 d.m`` when it is odd,
  ``s = norm(isqrt(m' << 18), e'/2 - 9)``.
* ``r[i][i] = sat(rnd(s.m, 2 - s.e), 12)``, never negative.
* ``r[i][j] = sat(rnd(u[i][j] * s.m, 14 - s.e), 12)`` part by part.
* ``t[i][j]`` leaves as ``sat(t[i][j], 5)`` part by part.

Counts
------

Each result carries two counts, which the top adds to its counters.

* Zero pivots: each zero or negative diagonal at load and each swap with
  ``B < 1``. The count saturates at 15, although a matrix gives at most 13
  (four at load and one for each of the nine pairs that three sweeps check).
* Saturations: each part that any ``sat`` above clamps, in load, size
  reduction, rotation, T and unload. A part of a rotated ``u[p][j]`` counts
  once even when more than one of its three saturations clamps. The count
  saturates at 63.

Error
-----

The error of the rotation parameters against the 12-bit R at the output is
derived from the gains' bounds. ``ga * |mu| * sqrt(d[p])`` and
``gb * sqrt(B)/sqrt(d[q])`` are at most one in the rotated R, so each term of
a rotated entry is bounded by an input entry of at most 5,793 at the QR scale.
An 18-bit mantissa truncated once gives a relative error below 2^-17 per term,
which is below 0.05 QR units. U's 12 fraction bits and the coefficient's 12
bits give at most ``2**-12 * sqrt(ga) * |r|``. The reference model measures the
error over random and ill-conditioned channels (see the model's error study),
and its check of ``H P T = Q R`` allows 2 LSBs of the output R per entry for
channels of condition number below 10. Ill-conditioned and singular channels
exceed this bound, by the figures given in the Reference model chapter,
section Error study.
