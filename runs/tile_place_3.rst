Named Givens modules and the equivalence check (t05)
====================================================

The fences find the Givens cells by name. A flat netlist names only the
registers by their module, so synthesis now keeps the boundary and rotation
cell modules and writes a flat netlist whose cells carry their instance path.
That cost nothing in synthesis (44,894 cells and 6,335 um2 against 45,386 and
6,362 flat) and placed at +32.3 ps with no negative slack, 48,833 instances
with 1,586 taps and an SLVT share of 10%.

The equivalence check of this RTL (36ceb5b) first stayed open, with the
placed netlist and also with the flat synthesis of t04: the checker found no
relation between the registers and asked for the reset. With ``rst_n``
named the search ran out of its 15 minutes. The same job had proved the RTL
of 9591caf in a minute. A check of the placed netlist against the
synthesized one showed the cause: the checker's glitch rule took the input
of the register ``reset_n`` for a control that could pulse where the golden's
cannot (both excerpts are in the tools chapter, section Log excerpts).

The new RTL registers ``rst_n`` once (``reset_n``) before it resets the
units, and the checker's glitch rule takes that register's input for a
control. With the rule off, the check now runs in two steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Mode
     - Result
     - Time
   * - placed netlist against the synthesized netlist
     - strict, register by register
     - equivalent
     - 5 s
   * - synthesized netlist against the RTL
     - replace, stages as hints, x as any value
     - equivalent
     - 14 min

Glitches on clocks and resets are then not looked for by the check; the
tile has one clock, and its resets are synchronous.

On the RTL of 604bd8d the second step ran out of a 30-minute budget with the
unload multiplier's partial products undecided. Synthesis now leaves out the
rewrites that are hardest to prove (t07): the second step then proves the
netlist in 3.5 minutes on 4 threads, and the tile is smaller, not slower.

.. list-table::
   :header-rows: 1

   * - Figure (604bd8d)
     - Value
   * - Synthesis
     - 44,465 cells, 6,199 um2, 6,708 registers
   * - Placed
     - 48,178 instances with 1,586 taps, 6,914 um2 (46.9%)
   * - WNS / TNS at SS after the repair step
     - +51.7 ps / 0
   * - SLVT share
     - 9.8%
   * - Equivalence, layout step and RTL step
     - 5 s and 3.5 min
