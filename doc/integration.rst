Integration notes
=================

anemone-lra is delivered as one hard block, ``anemone_lra``, with the tile
``lra_tile`` hardened inside it. This chapter lists what you need to place
and connect the block in the chip. The ports and registers are specified in
the interface chapter.

Outline and pins
----------------

The die is about 855 x 315 um for a tile of 171.72 x 85.86 um, and the
floorplan chapter derives it again whenever the tile changes. The matrix
stream enters on the west edge and the result stream leaves on the east
edge, each within the height of the spine. AHB-Lite, scan, ``test_mode``,
``hclk``, ``hresetn`` and ``rst_n`` sit on the south edge near its middle,
and ``clk`` enters on the south edge next to the southwest corner.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 1.0 GHz; the block's own trunk runs from the pin to the tiles, so
       drive it from a point next to the pin
   * - ``hclk``
     - 400 MHz at most, with no phase relation to ``clk``
   * - ``rst_n``
     - asserted at any time; must stay low across at least one rising edge
       of ``clk``
   * - ``hresetn``
     - released in step with ``hclk``, as AHB-Lite requires

Timing at the ports
-------------------

The block is timed with the stream inputs arriving 450 ps and the stream
outputs required 500 ps after the mean clock arrival at the block's port
registers, and 1,100 ps each way on AHB-Lite. Every input is timed with a
``BUFx2_ASAP7_75t_L`` driver and every output with a 5 fF load. The path
from ``rst_n`` to ``mat_ready`` and ``res_valid`` is combinational, so that
both fall in the cycle that the reset is asserted; it is bounded to 1 ns.

Power
-----

The block expects VDD and VSS bumps in a checkerboard on a 45 um array over
its whole area, each landing on M9, and it carries only power on M8 and M9.
The grid chapter gives the straps and the feed points. Signals route on M1
to M7.

Test
----

Scan is full, with 17 chains: chains 0 to 15 on ``clk``, each through a
segment of the top's flip-flops and one tile chain, and chain 16 on ``hclk``.
Shift at 100 MHz with ``scan_en`` and ``test_mode`` high. ASAP7's scan
flip-flop has only an inverted output, so the chains invert at every stage,
and the scan shift check of the project accounts for it.

Hand-off views
--------------

Both levels passed their whole sign-off runs in run p26 (top) and t13
(tile), in ``make signoff`` of commit ff9a537, which also met every target
of the plan that sign-off does not measure. You collect the views of both
levels with ``make handoff`` after ``make signoff`` in the same clone. It
copies them into ``build/handoff/LEVEL/`` and fails when any is missing,
when a level's last sign-off run did not pass, or when a GDS or a tile view
differs from the one that sign-off read. The views are build outputs and
are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/LEVEL/``
     - Built by
     - From
   * - Layout
     - ``LEVEL.gds``
     - ``make DESIGN=LEVEL finish``, GDS merge
     - the layout of t13 and of p26, as their sign-off read it
   * - Netlist
     - ``LEVEL.v``
     - ``make signoff``, the layout export of the level's sign-off run
     - t13, p26
   * - Parasitics at SS, TT and FF
     - ``LEVEL.SS.spef``, ``LEVEL.TT.spef``, ``LEVEL.FF.spef``
     - ``make signoff``, the extraction of the level's sign-off run
     - t13, p26
   * - Constraints of the function and shift modes
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``make signoff``, the timing step at SS, and ``make handoff``, which
       restates the times in ps
     - t13, p26
   * - Abstract
     - ``LEVEL.lef``
     - ``make DESIGN=LEVEL views``, the slow session
     - the routed layout of t13 and of p26
   * - Timing models at SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``make DESIGN=LEVEL views``, one session for each corner
     - the routed layout of t13 and of p26

Each timing model is written in a session of its own from the function mode
without its input drivers, and the top's session reads the tile's model and
the SRAMs' views of the same corner. The models hold only the arcs at the
ports, so the paths between registers inside a level, and every path
inside the tiles, are not in them and stand only in the sign-off runs. The
SRAMs have a typical view only, so any SRAM delay in the top's models is
the typical one under the 10% derate of the constraints, at every corner.

The constraints are the SDC that sign-off read at SS, with every name
resolved. The port budgets count from the clock arrival at one register's
clock pin (``-reference_pin``), the one that sign-off took for the mean
arrival at SS. At FF sign-off takes another register, but the worst setup
and hold slack of the function mode at FF came out the same within 1 fs
with either register in t13 and p26. Sign-off writes this SDC in
ns, but a timer that reads the ASAP7 Liberty first works in ps, so
``make handoff`` writes it again in ps and fF, headed by ``set_units``.
It reads in any timer with no other file. ``make check-handoff`` times
each SDC in OpenSTA alone on the sign-off netlist and SPEF and compares
the worst setup slack at SS and the worst hold slack at FF with
sign-off's. On t13 and p26 seven of the eight figures agree within 0.6 ps.

In the shift mode, where ``test_mode`` is held at 1, OpenSTA passes no
rising edge through the kit's ICG cell, so the registers behind each clock
gate are left untimed, while sign-off times them. Hold at FF in the top's
shift mode therefore reads 12.27 ps in OpenSTA against 8.10 ps in sign-off
(p26), and sign-off's worst path, from ``u_collect.wr_data[194]`` to
``u_collect.wr_data[214]`` behind ``u_collect.u_result_gate.u_icg``, is
missing from it. The same cell can cost port budgets in the shift mode.
Where the register that the SDC names for the mean clock arrival lies
behind a clock gate, OpenSTA leaves every port that counts from it
unconstrained in that mode. In the top's run p27, which did not pass
sign-off, that register lies behind ``u_sqrd.gate[2].u_gate.u_icg``, and
setup at SS in the shift mode read 194.96 ps in OpenSTA against 111.69 ps
in sign-off, whose worst path runs from ``rst_n`` to ``res_valid``. Take
the shift-mode timing of registers behind clock gates, and of the ports,
from sign-off's reports, not from your own timer.
