Top: first whole sign-off runs (p12, p13)
=========================================

The routed top of p12 went through the whole sign-off once, and its run
was stopped after the timing checks, since every failure by then had a
fix. Run p13 added the timing repair on the routed database and went
through the whole sign-off with those fixes.

p12
---

.. code-block:: text

   FAIL  structure    fail unread_input: 23 unread inputs not listed: htrans[0], hwdata[10], ...
   FAIL  crossings    fail unlisted/func: 461 crossings with no [[crossing]] entry
   FAIL  equiv        fail registers: 10500 of 10500 registers' next states differ ...
                      fail macros: 16 of 3450 macro inputs differ: u_tile_7/scan_in[0], ...
   FAIL  gatesim      0 of 22 items passed: lra_tile_phase.v:332: Assertion failed ...
   FAIL  slack        fail setup/func/SS: -0.17684 ns, scan_in[2] to u_sqrd...acc_im[27]/SI; 82 endpoints

The first three were gaps in the top's sign-off configuration: the AHB
inputs that no register reads, the crossings between ``clk`` and ``hclk``
and of the core reset, and the scan chains stitched after synthesis, which
the comparison now holds at ``scan_en`` = 0 with the tiles' scan inputs
low. With them, structure, crossings, equivalence and the comparison with
the RTL pass. Setup failed only from the scan inputs, which the flow times
at the shift clock and which no flip-flop takes in the function mode; the
function mode now has no setup check from them.

p13
---

The repair on the routed database read the routed top of p12 at -51.3 ps
of setup and +4.5 ps of hold with its own exact pricing of the critical
nets. Two rounds took it to +31.4 ps and +9.5 ps with 1,155 hold buffers
and 354 repeaters, and limits broken on 3 pins instead of 296; a third
round was undone.

Sign-off then read, at SS in the function mode, a single setup miss of
-3.0 ps, from a register of sorted QR into ``u_tile_2``'s scan input, a
path that no flip-flop takes in that mode either; the function mode now
has no setup check into the tiles' scan inputs. Every other path met:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - -3.0 ps (that path alone)
     - +23.7 ps
   * - func, FF
     - +242.5 ps
     - +9.1 ps
   * - shift, SS
     - met
     - +24.6 ps
   * - shift, FF
     - met
     - +9.1 ps

By the time these records were written, p13's run had passed lock, size,
design, structure, coverage, bench, crossings, placement, equivalence with
the synthesized netlist and with the RTL, mutants, grid, macros,
parasitics, electrical, corners, power and LVS, and failed gate-level
simulation and slack; its routing, DRC, IR, clock, SDC and level checks had
not yet reported, so they are not judged here.

The gate-level runs fail in every test and from every start state. The
first failure is the tile's 24-cycle phase assertion at the first clock
edge of a run that starts from ones or a random state: at the top the tile
is simulated as its RTL, whose units take a registered copy of ``rst_n``,
and in that first cycle the copy is still high from the start state while
the phase engine holds arbitrary values. The same RTL bench fails the same
way when started from ones (Verilator's ``+verilator+rand+reset+1``) and
passes from zeros. The tile's own gate-level runs pass, since its netlist
has no assertion. The assertion needs a guard that a start state can't
satisfy; that is a change of the tile's RTL, and with it the tile's
layout and sign-off are run again.
