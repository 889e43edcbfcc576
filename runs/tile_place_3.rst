Named Givens modules and the equivalence check (t05)
====================================================

The fences find the Givens cells by name. A flat netlist names only the
registers by their module, so synthesis now keeps the boundary and rotation
cell modules and writes a flat netlist whose cells carry their instance path.
That cost nothing in synthesis (44,894 cells and 6,335 um2 against 45,386 and
6,362 flat) and placed at +32.3 ps with no negative slack, 48,833 instances
with 1,586 taps and an SLVT share of 10%.

The equivalence check of this RTL (36ceb5b) stays open, with the placed
netlist and also with the flat synthesis of t04::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
    was found; name the reset, which may be rst_n=0

With ``rst_n`` named the search ran out of its 15 minutes. The same job had
proved the RTL of 9591caf in a minute, so the cause lies in the RTL's change
and not in the flow: the diagnosis names registers of the golden that the
netlist lacks (``u_cell2.full_column.gain_mask[46]``,
``u_boundary.u_mul_g.p``, ``u_load.gained``), which synthesis removed as
constant or unread, and ``in_ready``, which reads the input register's full
flag. Not yet tried: a check of the synthesized netlist alone with a list of
those registers, or a two-step proof through the synthesized netlist.
