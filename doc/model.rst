Reference model
===============

The reference model computes every number of the arithmetic chapter with
Python integers, so each truncation and saturation is written out and the
result is bit-exact with the RTL. It needs Python 3.11 and numpy, and it runs
single-threaded. The float checks and the error study use numpy's float64.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/lra_model.py``
     - sorted QR, the word layouts, the tile (load, phases, boundary and
       rotation cells, unload, counts), the stream model of the top, and the
       command line
   * - ``model/lra_check.py``
     - float64 references: R of ``H P T``, LLL with the tile's schedule, the
       exact determinant of T
   * - ``model/lra_channels.py``
     - the classes of channel matrices used by the vectors and the study
   * - ``model/gen_cases.py``
     - the vector generator for ``tests/cases``
   * - ``model/selftest.py``
     - the model's own checks
   * - ``model/error_study.py``
     - the error of the output R against float64, by class of channel

Running the model
-----------------

You print the tile's register file after load and after each of the six
phases, with the decision of every pair and the three parameter words of every
swap, with::

    python3 model/lra_model.py trace --qr WORD

``WORD`` is a QR word in hexadecimal, for example a line of
``tests/cases/tile_directed.qr``. The weights are printed as the mantissa and
exponent of the F18 float, the entries of U as signed integers in units of
2^-12 with their 26-bit two's complement beside them, and T as Gaussian
integers. Each pair's line gives the size-reduction multiple ``m``, the
reduced ``mu`` in units of 2^-12, the sum ``B`` and the swap decision. Each
swap adds ``ga``, ``gb``, the mantissas of ``gA`` and the parameter words 0,
1 and 2 as 9-digit hexadecimal numbers. The last line is the tile's
``out_data``.

Two more commands give single words::

    python3 model/lra_model.py tile --qr WORD
    python3 model/lra_model.py qr --mat WORD --tag 5 --last 1 --delta 300

The first prints ``out_data`` for a QR word, the second the QR word that
sorted QR makes from a matrix word, with its zero-pivot and saturation counts.

Within Python, ``run_stream`` takes a list of matrices with their tags and
``mat_last`` flags and a delta, and returns the result lines with ``res_last``
and the four counters. A block ends after 256 matrices or after a matrix with
``mat_last`` set, as on the interface.

Vectors
-------

You regenerate the vectors in ``tests/cases`` with::

    python3 model/gen_cases.py

The run takes a few seconds and is seeded, so an unchanged model reproduces
the committed files exactly. The formats and the list of cases are in the
folder's README. Use ``--out DIR`` to write them elsewhere.

Self-checks
-----------

``python3 model/selftest.py`` runs in about 6 seconds and prints one line per
check, then ``N passed, 0 failed``. It exits with 1 when a check fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Pass condition
   * - Round trips
     - matrix, QR, result and tile output words unpack to what was packed;
       fixed bit positions of the matrix word and the order field
   * - Float operations
     - ``norm``, ``fmul``, ``fadd``, ``frecip``, ``fsqrt`` and ``nrecip`` on
       random operands lie within their truncation of the exact rational
       value, and ``flt`` equals the exact comparison
   * - Known values
     - load of 90 / 100 gives 3686, the three odd-phase directed words swap
       the expected pairs, and h2 = 2 h1 gives one zero pivot at load and one
       swap with ``B = 0``
   * - Sorted QR
     - ``H P = Q R`` within 1 QR unit per part on 300 i.i.d. channels
   * - Reduction
     - T is unimodular whenever no part of T clamped at 10 bits, and
       ``H P T = Q R`` within 2 output LSBs per part for the channels of
       condition number below 10 among the same 300
   * - Vectors
     - a fresh generation matches ``tests/cases`` byte for byte, and the
       ``directed`` and ``short_block`` cases replay through the stream model

To see the checks fail, point them at a copy of the vectors with one digit
changed (``python3 model/selftest.py --cases DIR``). The vector and replay
checks then fail and the run exits with 1.

Error study
-----------

The study runs each class of channel through the model and compares the 12-bit
output R with the R of ``H P T`` computed in float64 from the same column
order and T. Because the exact R of ``H P T`` is unique (real, positive
diagonal), this is the check that ``(H P T)^H (H P T)`` equals ``R^H R`` with
R scaled back by 4, stated per entry. The error is the largest difference of
any real or imaginary part, in output LSBs, and it includes the final
rounding of 0.5 LSB. A second comparison starts from the 14-bit R of the QR
word instead of H, so it measures the tile alone. Results with any clamped
part are counted and left out, because their T or R no longer describes the
basis. A float64 LLL with the same schedule and delta records where its own
choice of ``m`` or of the swap differs from the model's, with its margin to
the tie.

The table was made with::

    python3 model/error_study.py --count 1000

which takes about 10 seconds for 5,000 matrices. The column lengths column
compares the length of each column of the output R with that of the same
column of ``H P T`` over 4, which holds even where R itself is not unique.

.. list-table:: Output error in LSBs, delta 0x300, seed 1
   :header-rows: 1

   * - Class
     - Checked
     - Clamped
     - Mean
     - 99th percentile
     - Worst
     - Above 2
     - Column lengths, worst
     - Tile alone, worst
     - Tile alone, above 2
   * - i.i.d. Gaussian, sigma 2047/4
     - 999
     - 1
     - 0.64
     - 1.57
     - 3.33
     - 6
     - 1.68
     - 1.78
     - 0
   * - condition 1e2 to 1e4
     - 922
     - 78
     - 3.99
     - 33.0
     - 96.5
     - 499
     - 3.70
     - 30.2
     - 167
   * - full scale (+2047, -2048)
     - 811
     - 189
     - 2.43
     - 1.75
     - 752
     - 4
     - 5.07
     - 1182
     - 4
   * - rank 1 to 3, exact
     - 291
     - 709
     - 0.68
     - 0.72
     - 77.2
     - 2
     - 1.00
     - 262
     - 93
   * - two equal columns, two longer
     - 1,000
     - 0
     - 0.54
     - 0.81
     - 1.15
     - 0
     - 0.82
     - 613
     - 37

.. list-table:: Output error in LSBs by condition number, all classes
   :header-rows: 1

   * - Condition number
     - Checked
     - Worst
     - Above 2
   * - 1 to 10
     - 1,460
     - 2.25
     - 1
   * - 10 to 30
     - 301
     - 3.33
     - 2
   * - 30 to 100
     - 39
     - 2.85
     - 5
   * - 100 to 1,000
     - 454
     - 64.8
     - 150
   * - above 1,000
     - 1,743
     - 752
     - 353

The bound of 2 LSBs per part holds for well-conditioned channels. The tests
hold it for condition numbers below 10, where 1 matrix in 1,460 of the study
reaches 2.25 LSBs. It does not hold for ill-conditioned or singular channels,
and the figures above are what you should expect there. The study prints the
worst input of each class as a matrix word. The worst i.i.d. input (3.33 LSBs,
condition number 27) is::

    ce20d42a82b1187f70f2b23841af79e10f7e12ae82f43ffeef7213f38e9c0b703a293e5f260250fd4f63172fdce01ee9

Four effects set these figures.

* The QR word holds R in whole QR units, which is 1/4 of an output LSB. With a
  small diagonal, the coefficient ``mu`` that the tile derives carries a
  relative error of up to half a QR unit over that diagonal, and the rotation
  passes this error on in proportion to the large entries of U. This is why
  the end-to-end error is several times the tile's own error for
  ill-conditioned channels (for the worst one above, 96.5 against 9.2 LSBs;
  its smallest singular value is 0.62).
* U holds 12 fraction bits. In a swap the error of ``mu`` is multiplied by
  ``|u[q][j]|`` and by the new diagonal, so a row with a small diagonal and
  large entries to its right loses several LSBs per swap.
* Exactly dependent columns rarely give an exact zero. Sorted QR's reciprocal
  is truncated (h2 = 2 h1 leaves ``rho = 2`` in units of 2^-4), and at load
  ``u = r * frecip(r_ii)`` is also truncated, so an exact ratio of 2 + i
  becomes 8191 + 4095i instead of 8192 + 4096i. Sorted QR takes a root below
  8 as zero, and the tile takes a new pivot below one QR unit squared as
  zero, so neither divides by a residue. With both rules some part clamps in
  709 of the 1,000 exact rank-deficient channels, mostly T at 10 bits, and
  the clamps are counted. Every column length of the two-equal-column class
  is within 0.82 LSBs.
* A singular full-scale matrix can leave a first reduced column only a few
  QR units long, whose direction is set by rounding. The other columns are
  then projected on a direction that differs from the float64 one, so their
  entries differ by hundreds of LSBs (worst above, 752 LSBs, with no clamp),
  while every column length stays within 5.1 LSBs.

For the i.i.d. class the float LLL takes a different multiple or swap in 11
of 1,000 matrices. Nine of them are within 2^-8 of the tie, and the widest
margin is 0.033 (a multiple decided from a diagonal of a few QR units).
Full-scale matrices meet exact ties often, because many of their ratios are
exactly one half.

The directed case R1 of the design review (r00 4000, r01 5500, r11 4, r12
3000, r22 4000 at the QR scale) gives r02 = 7.69 QR units after its first
swap against 8.00 in float64, that is 1.92 and 2.00 output LSBs. The later
phases reduce column 2 against the short new column 1 with multiples of 281
and 750, so T clamps at 10 bits before the output and the case serves as a
saturation vector. The swap with a weight ratio near 277 (line 5 of
``tile_directed``) ends within 0.98 LSBs of float64 started from the same
QR word.
