Top level
=========

The top level (``anemone_lra``) carries each matrix from the west edge
through sorted QR into a ping-pong buffer, hands it to one of the eight tiles
and collects the results, in order, into a second ping-pong buffer that
drains to the east edge. Everything on that path runs on ``clk``. The AHB-Lite
slave runs on ``hclk`` and talks to the core through four-phase handshakes.
Ports, words and registers are defined in the interface chapter.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_reset_sync``
     - ``lra_reset_sync``
     - core reset, asserted at once and released two ``clk`` edges later
   * - ``u_mat_in``
     - ``lra_mat_in``
     - two-word skid buffer at the west edge; counts the open block, closes it
       at the 256th matrix and attaches the delta in force
   * - ``u_sqrd``
     - ``lra_sqrd``
     - sorted QR, one matrix every 19 cycles
   * - ``u_qr_buffer``
     - ``lra_qr_buffer``
     - QR words, banks ``u_bank_0`` and ``u_bank_1`` (``lra_sram_256x256``)
   * - ``u_dispatch``
     - ``lra_dispatch``
     - reads a full bank and drives the 255-bit broadcast bus to the tiles
   * - ``u_tile_0`` to ``u_tile_7``
     - ``lra_tile``
     - lattice reduction
   * - ``u_collect``
     - ``lra_collect``
     - grants one tile at a time and registers its result
   * - ``u_result_buffer``
     - ``lra_result_buffer``
     - results, banks ``u_bank_0_low``, ``u_bank_0_high``, ``u_bank_1_low``
       and ``u_bank_1_high`` (``lra_sram_256x256`` for bits 255:0,
       ``lra_sram_256x128`` for bits 372:256)
   * - ``u_res_out``
     - ``lra_res_out``
     - reads a full bank into a two-word skid buffer at the east edge
   * - ``u_cfg_core``
     - ``lra_cfg_core``
     - core end of the configuration handshake, and ``core_ready``
   * - ``u_status_core``
     - ``lra_status_core``
     - the four counters and their snapshot
   * - ``u_ahb_regs``
     - ``lra_ahb_regs``
     - AHB-Lite slave and the fabric ends of all crossings

Each SRAM wrapper holds its macro as ``u_ram``, so the first QR bank is
``u_qr_buffer/u_bank_0/u_ram``.

Buffers
-------

Both buffers work the same way. The writer fills one bank from address 0 and
marks it full when it writes a word with the last flag (bit 244 of the QR
word, bit 372 of the result), or the 256th word. A full bank belongs to the
reader, which reads it from address 0 to the last word written and then
releases it, and the writer moves on to the other bank. A block is therefore
read only once it is complete, and its results leave only after its last
matrix has been accepted. The west edge sets the last flag on the 256th
matrix of a block, so every later stage sees the same framing as
``res_last``.

Bit 255 of a QR bank is written as zero. Bits 127:117 of a result bank's
upper macro are unused.

Chip enables
~~~~~~~~~~~~

An SRAM has its chip enable (``ce_in``) asserted only in a cycle in which it
is written or read. In every other cycle the enable is low, so a bank that
waits, or whose partner is being filled or drained, draws only leakage. The
power and IR figures rest on this rule. The write enable (``we_in``) of a bank
is high while the bank is not full, so an enabled cycle of a bank that is not
full is a write and one of a full bank is a read. Both memories of a result
bank share one enable.

.. list-table::
   :header-rows: 1

   * - SRAM (bank *b*)
     - Written in a cycle in which
     - Read in a cycle in which
   * - ``u_qr_buffer/u_bank_b``
     - the buffer takes a QR word (``wr_valid`` and ``wr_ready``) and bank
       *b* is the one being filled
     - dispatch raises ``rd_en`` and bank *b* is the one being read
   * - ``u_result_buffer/u_bank_b_low``, ``u_result_buffer/u_bank_b_high``
     - collect raises ``wr_valid`` and bank *b* is the one being filled
     - the east edge raises ``rd_en`` and bank *b* is the one being read

The SRAM testbench checks the writes of all six SRAMs and the reads of the
result SRAMs against this rule (Testbenches, SRAM enables).

Order and rates
---------------

Dispatch and collect each keep a tile pointer that is never cleared except by
a core reset, so the order carries on across blocks. Dispatch offers the
*n*-th word since the reset with ``in_valid`` of tile *n* mod 8 alone and
moves on when that tile takes it. Collect raises ``out_ready`` only at the tile whose turn it is, ANDs
every tile's ``out_data`` with its grant and ORs them onto one bus, and moves
on after each result. Since a tile returns its results in the order it took
them, results leave in the order in which their matrices arrived.

.. list-table::
   :header-rows: 1

   * - Stage
     - Rate
   * - West edge
     - one matrix a cycle into the skid buffer, one every 19 cycles through
       sorted QR
   * - Dispatch
     - one word every three cycles
   * - Collect
     - one result a cycle
   * - East edge
     - one result a cycle within a block, with one empty cycle at most three
       cycles after each stall that filled the skid buffer ends, in
       whichever block that cycle falls

The tiles set the sustained rate. Eight tiles at 152 cycles each take one
matrix every 19 cycles, which matches sorted QR. Back-pressure needs no
credits: a full result bank stops collect, the tiles then hold their results
and, once full, refuse new words, dispatch waits at the tile in turn, a full QR bank
stops sorted QR, and ``mat_ready`` falls.

The east edge reads ahead only while its skid register is empty, so a long
stall of ``res_ready`` leaves the result SRAMs idle. A word that arrives just
as the skid register fills is read again later.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Kind
   * - ``cfg_req``, ``cfg_ack``
     - hclk, clk
     - clk, hclk
     - synchronized in ``lra_sync``
   * - ``cfg_data`` (enable and delta, 11 bits)
     - hclk
     - clk
     - held while ``cfg_req`` is high, taken on the synchronized request
   * - ``status_req``, ``status_ack``
     - hclk, clk
     - clk, hclk
     - synchronized in ``lra_sync``
   * - ``snapshot`` (four counters, 128 bits)
     - clk
     - hclk
     - held while ``status_ack`` is high, copied on the synchronized
       acknowledge
   * - ``core_ready``, ``ready_seen``
     - clk, hclk
     - hclk, clk
     - synchronized in ``lra_sync``

Each side's requests, acknowledges and ready bits pass through an AND with
its own reset pin on their way to the other side: ``cfg_req``,
``status_req`` and ``ready_seen`` with ``hresetn``, and ``cfg_ack``,
``status_ack`` and ``core_ready`` with ``rst_n``. A side whose clock is
stopped keeps the power-up state of its flip-flops through its reset, and the
mask keeps that state from the other side until the side has been reset with
its clock running. The masked flip-flops are at their reset values when the
pin rises, so the release changes no masked signal.

The held registers (``cfg_data`` in the fabric side, ``snapshot`` in the
core) have no reset. A reset on the sending side therefore never changes
them while the other side may still be sampling them.

After ``hresetn`` is released, the fabric side counts four ``hclk`` cycles
before it opens either handshake, so both requests rise at the fifth edge at
the earliest. The core may still answer a request that the fabric reset
withdrew, and its acknowledge has come and gone within those cycles, so it
cannot be taken as the answer to a new request.

Configuration
~~~~~~~~~~~~~

A write to ``CTRL`` or ``DELTA``, a fabric reset and every rise of
``core_ready`` mark the configuration as changed. When the handshake is idle
and the fabric side sees ``core_ready`` high, it copies ``CTRL.enable`` and
``DELTA`` into ``cfg_data`` and raises ``cfg_req``. The core copies
``cfg_data`` into a pending register and acknowledges, about 5 ns after the
write. A request that the core sees while ``core_ready`` is low is
acknowledged and discarded (Interface, Resets). The core applies the pending
value at the next block boundary, that is in a cycle in which no matrix of an
open block has been accepted, and holds ``mat_ready`` low in that cycle. A
write made while a request is in flight is sent after it, and only the latest
pending value is applied, so of two writes within a block only the second
reaches a block.

``STATUS.config_busy`` is high while a configuration waits to be sent or its
handshake is open: after a write to ``CTRL`` or ``DELTA``, after ``hresetn`` is
released and after each rise of ``core_ready``. It also reads 1 while
``core_ready`` reads 0 and in the cycle in which ``core_ready`` first reads 1,
because the core then holds no configuration and the resend is not yet
marked. Once it falls, the core holds the value, and the next block that
begins uses it.

With the handshake idle and ``core_ready`` high, the request rises one
``hclk`` cycle after the write. Its rise and its fall each make a round
through two ``clk`` synchronizer stages, the core's answer at the next edge
and two ``hclk`` stages back. At 400 MHz ``config_busy`` falls seven or eight
``hclk`` cycles (17.5 to 20 ns) after the edge that ends the write's data
phase, depending on the phase of ``clk``, and at 200 MHz six cycles (30 ns)
after it.

Status
~~~~~~

The fabric side requests a snapshot whenever the last handshake has closed,
except in the first four cycles after a fabric reset (Crossings). The core
answers only while ``core_ready`` is high and no counter has a carry pending,
and takes the snapshot as it acknowledges. How old a copy can be is derived
in the interface chapter (Interface, AHB-Lite registers). The counters add a
16-bit lower half at once and carry into the upper half one cycle later.

The copies are cleared while the synchronized ``core_ready`` is low, which is
also when the counter registers answer ERROR. A fabric reset keeps them,
because the counters live on in the core.

Core ready
~~~~~~~~~~

After a core reset, ``core_ready`` rises once two conditions hold: 16 ``clk``
cycles have passed since the core left reset, and the fabric side
acknowledges, through ``ready_seen``, that it sees ``core_ready`` low. The
mask with ``hresetn`` (Crossings) keeps a fabric side that has not run since
power-up from acknowledging. For
any ``hclk`` of 200 MHz or more, the 16 cycles outlast an acknowledge left
over from the previous rise, so a reset shortly after a rise is still seen by
the fabric side. With ``hclk`` at 400 MHz, ``core_ready`` rises about 19 ns
after ``rst_n`` is released.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Core
     - Fabric side
   * - ``rst_n`` low
     - every ``clk`` register cleared, tiles included; matrices and results
       in flight are lost; ``mat_ready`` and ``res_valid`` fall in the same
       cycle
     - a read whose address phase begins three ``hclk`` cycles or more after
       ``rst_n`` falls returns ``core_ready`` 0, the counter copies clear and
       the counter registers answer ERROR
   * - ``rst_n`` released
     - configuration requests discarded while ``core_ready`` is low;
       ``mat_ready`` stays low until a configuration sent after the rise of
       ``core_ready`` has been applied
     - configuration held until ``core_ready`` rises, then sent again
   * - ``hresetn`` low
     - keeps working with the configuration it holds, and sees no request or
       acknowledge from the fabric side
     - ``CTRL`` and ``DELTA`` at their reset values, handshakes idle,
       ``core_ready`` and counter copies kept
   * - ``hresetn`` released
     - applies the resent configuration at the next block boundary
     - handshakes closed for four cycles, then the configuration is sent
       again; a transfer in the first cycle is taken

The flip-flops of both domains reset synchronously. ``rst_n`` reaches every
``clk`` flip-flop through the AND with the synchronizer's output, over paths
that the constraints bound only by one core period with no hold check, and
the synchronizer's own flip-flops take the port directly. A pulse of about one
cycle can therefore reset some flip-flops and not others, and a shorter one
can drop ``res_valid`` at the receiver in a cycle in which the east edge
still counts a transfer. That is why ``rst_n`` has a minimum width (Interface,
Resets).

``mat_ready`` and ``res_valid`` are gated by the ``rst_n`` port itself, not
by the synchronized reset. The registers behind them stay cleared until the
synchronizer releases the core, so the port alone decides both outputs in
the cycle of assertion, and the synchronizer is off their paths.

Clock gates
-----------

Every gate is an ``lra_clock_gate`` with its test enable driven by
``scan_en`` or ``test_mode``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enabled when
   * - ``u_mat_in/u_out_gate``, ``u_mat_in/u_skid_gate``
     - output and skid words, 407 bits each
     - the slot can take a word and ``mat_ready`` is high, whether or not
       ``mat_valid`` is
   * - ``u_dispatch/u_word_gate``
     - the broadcast word, 255 bits
     - a word arrives from the bank
   * - ``u_collect/u_result_gate``
     - the collected result, 383 bits
     - the result buffer has space, whether or not the tile in turn has a
       result
   * - ``u_res_out/u_out_gate``, ``u_res_out/u_skid_gate``
     - output and skid words, 373 bits each
     - the word is loaded
   * - ``u_status_core/u_count_gate``
     - the four counters
     - a registered increment is not zero, a carry is pending, or in reset
   * - ``u_status_core/u_snap_gate``
     - the snapshot, 128 bits
     - the core answers a request

Scan
----

Scan input ``scan_in[i]`` drives chain ``i % 2`` of tile ``i / 2``, and that
chain drives ``scan_out[i]``, for ``i`` from 0 to 15. Scan insertion puts a
segment of the top's ``clk`` flip-flops in front of each tile chain. Chain 16
carries only the ``hclk`` flip-flops, so ``scan_out[16]`` is tied low in the
RTL and ``scan_in[16]`` is unused there.

Simulation
----------

To simulate the RTL in Verilator or the simulator outside sign-off, you list
the models under ``tb/models`` ahead of the RTL: ``ICGx1_ASAP7_75t_R.v``,
``fakeram7_256x256.v`` and ``fakeram_256x128.v``. The SRAM models replace a
word on a write and read the old word, as the macros do, and give an unknown
output after a cycle without ``ce_in``. The kit's own SRAM models OR the new
word into the old one and cannot be used. The sign-off bench run brings its
own models of the kit cell and of both macros, once the macros are declared
in the design description and the sign-off configuration.
