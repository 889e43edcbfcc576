Interface
=========

anemone-lra takes channel matrices on a stream at its west edge, reduces them,
and returns R, T and the column order on a stream at its east edge. You
configure it and read its counters over an AHB-Lite slave. This chapter gives
everything that can be seen at those ports. The numbers inside each word are
defined in the arithmetic chapter.

Ports of the top (``anemone_lra``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 1.0 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``mat_valid``
     - 1
     - in
     - clk
     - matrix word offered
   * - ``mat_ready``
     - 1
     - out
     - clk
     - matrix word taken when both are high
   * - ``mat_data``
     - 384
     - in
     - clk
     - channel matrix
   * - ``mat_tag``
     - 12
     - in
     - clk
     - tone tag, returned with the result
   * - ``mat_last``
     - 1
     - in
     - clk
     - closes the block after this matrix
   * - ``res_valid``
     - 1
     - out
     - clk
     - result word offered
   * - ``res_ready``
     - 1
     - in
     - clk
     - result word taken when both are high
   * - ``res_data``
     - 372
     - out
     - clk
     - result
   * - ``res_last``
     - 1
     - out
     - clk
     - last result of a block
   * - ``hclk``
     - 1
     - in
     - 
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - hclk
     - fabric reset, active low, released in step with ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - 
     - in
     - hclk
     - AHB-Lite request
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - 
     - out
     - hclk
     - AHB-Lite response
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - 
     - scan shift enable and test mode; both low in normal operation
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - 17, 17
     - in, out
     - clk and hclk
     - scan chains 0 to 15 on ``clk``, chain 16 on ``hclk``

Matrix word
-----------

``mat_data`` holds entry ``h[i][j]`` (row ``i``, column ``j``, from 0) at
index ``e = 4 j + i``. Its real part is ``mat_data[24e+11:24e]`` and its
imaginary part ``mat_data[24e+23:24e+12]``, both two's complement.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits of ``res_data``
     - Field
   * - 11:0
     - tone tag
   * - 19:12
     - column order: ``order[k]`` in bits ``13+2k:12+2k``, the column of H
       that became column ``k`` of the reduced basis before T
   * - 179:20
     - T: entry ``t[i][j]`` at ``e = 4 j + i`` has its real part in
       ``20+10e+4:20+10e`` and its imaginary part in ``20+10e+9:20+10e+5``,
       5-bit signed
   * - 227:180
     - diagonal of R: ``r[k][k]`` in ``191+12k:180+12k``, 12-bit, never
       negative
   * - 371:228
     - upper R: ``r01, r02, r03, r12, r13, r23`` in that order, 24 bits each,
       real part in the lower 12

The result satisfies ``H P T = Q R`` with ``R`` at the QR scale times 2^-2,
where P takes column ``order[k]`` of H to column ``k``.

Stream flow control
-------------------

Both streams transfer a word in each ``clk`` cycle in which valid and ready
are high. A valid word is held, unchanged, until it is taken. ``mat_ready``
may fall without a transfer. ``mat_ready`` and ``res_valid`` are low while the
core is in reset, including the cycle in which ``rst_n`` falls, and
``mat_ready`` stays low after a core reset until a configuration has been
applied (see Resets).

Matrices are grouped in blocks of at most 256. A block ends after the 256th
matrix or after a matrix with ``mat_last`` high. Results leave in the order in
which their matrices arrived, and ``res_last`` is high on the last result of
each block. A block's results leave only after its last matrix has been
accepted, so a short block is closed with ``mat_last``.

Every matrix of a block is reduced with the delta and enable in force when
the block began.

AHB-Lite registers
------------------

The slave answers every transfer with zero wait states. Only word transfers
(``hsize = 2``) to word-aligned addresses are accepted. Any other transfer,
and any access to an address not listed, gets a two-cycle ERROR response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - read
     - 0x4C52_4101
     - identification
   * - 0x004
     - ``CTRL``
     - read, write
     - 0x0000_0001
     - bit 0 ``enable``: the core accepts matrices
   * - 0x008
     - ``DELTA``
     - read, write
     - 0x0000_0300
     - bits 9:0, the Lovász delta in units of 1/1024
   * - 0x00C
     - ``STATUS``
     - read
     - 
     - bit 0 ``core_ready``, bit 1 ``config_busy`` (a configuration waits to
       be sent to the core or its handshake is open)
   * - 0x010
     - ``MATRICES_IN``
     - read, core
     - 0
     - matrices accepted, one for each transfer on the west edge
   * - 0x014
     - ``RESULTS_OUT``
     - read, core
     - 0
     - results delivered, one for each transfer on the east edge
   * - 0x018
     - ``SATURATIONS``
     - read, core
     - 0
     - parts of R or T that saturated
   * - 0x01C
     - ``ZERO_PIVOTS``
     - read, core
     - 0
     - zero pivots in sorted QR and in the tiles

Bits not listed read as 0, and writes to them are ignored. A write to a
read-only register gets an ERROR response and changes nothing.

Registers marked core are copies of counters kept in the core clock domain.
While ``core_ready`` is low they answer with ERROR. The counters are 32 bits
wide, wrap, and are cleared by a core reset. The fabric side refreshes its
copies with a status handshake that it repeats without pause, and a read
returns the latest copy. The table follows one round with ``hclk`` at
400 MHz and ``clk`` at 1.0 GHz, counting ``hclk`` edges from the one at which
the request rises, and gives each step at its latest edge.

.. list-table:: Age of a counter copy
   :header-rows: 1

   * - ``hclk`` edge
     - Step
   * - 0
     - The request rises. A transfer reaches its counter two ``clk`` cycles
       after it is made, so every transfer made up to this edge is counted
       before the core can take its snapshot.
   * - 2
     - The core has seen the request through two synchronizer stages and
       taken the snapshot with its acknowledge at the next ``clk`` edge, 2 to
       3 ns after edge 0. The first ``hclk`` stage samples the acknowledge.
   * - 4
     - The acknowledge has passed the second stage, and the fabric side
       copies the snapshot and lowers the request.
   * - 8
     - The fall has made the same round, and the next request rises.
   * - 12
     - The next copy lands. A read whose data phase ends at this edge still
       returns the copy of edge 4.

A read therefore counts every transfer made 12 ``hclk`` cycles (30 ns) or
more before its data phase ends. At 200 MHz the first stage always samples
the acknowledge at the first edge, so a round takes six cycles and a copy is
at most nine ``hclk`` cycles (45 ns) old. A carry pending in the core delays
a snapshot by one ``clk`` cycle, which stays within both figures. After a
fabric reset a read returns the copy made before the reset until the first
new copy lands, nine ``hclk`` cycles after the release at 400 MHz, because
the fabric side opens no handshake before the fifth edge (Top level,
Crossings).

A write to ``CTRL`` or ``DELTA`` is sent to the core by a four-phase
handshake. Two writes in quick succession are both taken in the hclk
registers, and the core receives the last value. The core takes a new
configuration at the next block boundary. A read-back returns the hclk
register.

Resets
------

``rst_n`` resets the core clock domain: sorted QR, both buffers, the tiles,
dispatch, collect and the counters. It is asserted asynchronously and released
through a synchronizer, so the core leaves reset two ``clk`` cycles after
``rst_n`` rises. Matrices and results in flight are lost. While the core is
in reset, ``mat_ready`` and ``res_valid`` are low.

``rst_n`` must stay low for at least three ``clk`` cycles, and ``hresetn``
across at least two rising edges of ``hclk``. A shorter pulse is not allowed.
You may stop a clock only while its reset is low: ``clk`` while ``rst_n`` is
low, ``hclk`` while ``hresetn`` is low.

After a core reset the core holds ``core_ready`` low for at least 16 ``clk``
cycles and until the fabric side has seen it low, and then raises it. The core
acknowledges and discards every configuration request that it sees while
``core_ready`` is low, because such a request was sent before the fabric side
saw the reset. The fabric side sends a request only
while it sees ``core_ready`` high, and sends its whole configuration again
after each rise. The core therefore takes only a configuration that the
fabric side sent after it saw ``core_ready`` rise, and ``mat_ready`` stays low
until that configuration has been applied at a block boundary, for at least
18 ``clk`` cycles after ``rst_n`` rises. A write made while the core is in
reset or ``core_ready`` is low is held and sent after the rise, so the first
block uses it. The fabric side acknowledges the low ``core_ready`` and sends a
configuration only while ``hclk`` runs and ``hresetn`` is high, so the core
accepts no matrix until ``hclk`` runs and ``hresetn`` has been released.

While a side's reset is low, the other side sees no request, acknowledge or
ready bit from it, even when its clock is stopped and its flip-flops hold
their power-up values. The core therefore raises ``core_ready`` only after
the fabric side has run with ``hresetn`` high and seen it low, in whatever
order the resets are released and the clocks start. From the first transfer
after ``hresetn`` rises, each counter register reads 0 or the count since the
core reset, or answers ERROR while ``STATUS.core_ready`` reads 0.

``hresetn`` resets the fabric clock domain alone: ``CTRL`` and ``DELTA``
return to their reset values, and the core keeps working on the configuration
that it holds. A fabric reset leaves ``STATUS.core_ready`` and the counter
copies as they are, so the counters answer from the first cycle after
``hresetn`` rises. When ``hresetn`` is released the fabric side sends its
(reset) configuration again, and the core takes it at the next block
boundary. A transfer in the first ``hclk`` cycle after ``hresetn`` rises is
taken.

Both resets are synchronous to their flip-flops, because no scan flip-flop of
the library has an asynchronous reset.

Tile ports (``lra_tile``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - clock; synchronous reset from the top, active low
   * - ``in_valid``, ``in_ready``
     - 1, 1
     - in, out
     - matrix word handshake
   * - ``in_data``
     - 255
     - in
     - QR word (below)
   * - ``out_valid``, ``out_ready``
     - 1, 1
     - out, in
     - result handshake
   * - ``out_data``
     - 383
     - out
     - result (below)
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - test
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - 2, 2
     - in, out
     - two scan chains

That is 650 port bits. Both handshakes follow the flow-control rules of the
streams. ``rst_n`` must be low for at least two ``clk`` cycles. ``in_ready``
and ``out_valid`` are low in every cycle in which ``rst_n`` is low.

QR word
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 55:0
     - diagonal of R at the QR scale: ``r[k][k]`` in ``13+14k:14k``, 14-bit
       signed
   * - 223:56
     - ``r01, r02, r03, r12, r13, r23``, 28 bits each, real part (14 bits) in
       the lower half
   * - 231:224
     - column order, as in the result
   * - 243:232
     - tone tag
   * - 244
     - last matrix of its block
   * - 254:245
     - delta
   * - 255
     - zero in the SRAM; not sent to the tiles

Tile result
-----------

``out_data[371:0]`` is laid out as ``res_data``, ``out_data[372]`` is the
last flag, ``out_data[376:373]`` counts the zero pivots of this matrix in the
tile, and ``out_data[382:377]`` its saturations (saturating at 63).
