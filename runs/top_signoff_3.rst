Top: the whole sign-off of p18 to its verdict
=============================================

The layout of run p18 (built from commit 5fa9785, the tile of t12) went
through one whole sign-off, alone on the machine, with ``--record``, twelve
jobs and ``patience = 4`` in the top's configuration, on commit c4a47dc. It
took 8,638 s. The log, less its first line, is
``runs/excerpts/anemone_lra_signoff.txt``.

Verdict
-------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 8638 s
           fail rule/M9.W.5: 127 of 'Max. width of M9 : 2000nm' at (606.50, 202.50) in anemone_lra,
                (516.50, 202.50) in anemone_lra, (532.95, 159.38) in anemone_lra and 124 more; stock blocks have none
           note: the deck ran on 576 of the die's 2880 windows; --seed draws others
           note: 803303 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL anemone_lra (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna,
                rebuilt, faults, record

Every other check passed: lock, size, coverage, design, structure, bench,
crossings, equivalence, placement, gate-level runs (22 of 22), mutants,
grid, RTL, parasitics, electrical, slack (36 of 36), corners, power, LVS,
macros, exceptions, constrained, clocks (16 of 16), SDC, IR, routing
(5 of 5, at 7,814 s), levels and goals. The record item wrote the top's 14
figures to ``runs/signoff.csv`` for the first time: setup slack 13.2 ps and
hold slack 12.9 ps (the worst over both modes and all corners), 178.0 mW,
16,615 um2 of cells, 2.154 m of wire, 49,695 timed endpoints, 56,560 cells
after synthesis, and 19 cycles between matrices in the top's bench.

The DRC miss
------------

The deck allows M9 no wider than 2 um. The top's grid puts 11.9 um straps
on M9 and draws a landing of 15 um under each bump; both break the rule
wherever the deck looked. The tile has no M9, so its own sign-off never
saw the rule. The flow now draws each group of M9 straps as four straps of
2 um, 1.3 um apart, in the same 11.9 um, and each landing as four strips
of 2 um that cross the straps of their own net, with the part under the
bump as the pin (run p24 in ``runs/top_route_4.rst``). The drop on M9 is
read by sign-off's IR item, which p18 passed at the old widths; the new
grid has two thirds of the old M9 metal and has not been through sign-off.
The miss stands in ``signoff/pending`` for p18.

The routing item
----------------

The routing item of the first whole run of p18 (``runs/top_signoff_2.rst``)
had not reported after an hour. Its first strips, from x = 50 to 751 um,
held 184 markers of the rule checker that sign-off runs (113 of
``Lef58EolKeepOut``, 31 of spacing, 16 of corner spacing, 14 of
``Lef58SpacingEndOfLine``, 10 of width), many of them on one vertical line,
such as x = 52.992 um, the east edge of the west QR bank. Before the item
reported in this run, the same markers were looked at by hand, on the same
layout:

- The rule checker, run on one box (x = 50.1 to 70 um, y = 90 to 210 um)
  of sign-off's database, found 49 markers with sign-off's gcell step of
  2.428 um, 28 of them on x = 52.992 um, and 87 with the database's own
  step of 0.57 um, none of them there and 28 on x = 65.844 um. Reading the
  wires from sign-off's DEF or from the database gave the same count. The
  markers move with the grid of the check.
- The router's own check of the flow's final database found no violation
  in the same box, and counted 658 line ends that a stricter reading of the
  end-of-line rules would question.
- The kit's DRC deck, run on a clip of the GDS around the box (metal M2 to
  M6 and their vias, hierarchy kept), found nothing on M2, M3 or M5 in the
  clip's inside. It found short parallel runs on adjacent M4 and M5 tracks
  (rules M4.S.3 to M4.S.5 and M5.S.5), as it does in a clip of the tile of
  t12, whose sign-off passed the deck.

The item itself reads the die strip by strip at more than one grid, and at
the end it passed all five of its items. The hand checks above stay in this
record as what was seen; none of them stands in for the item.

Not judged here: the 2,304 windows that the deck did not draw (``--seed``
draws others), and the 14 rules that stock blocks break too, which sign-off
does not judge.
