Top: first look at the grid's drop
==================================

No workload had run yet, so the drop was taken from an assumed load: each
tile drew 50 mW (given as leakage in a copy of the stand-in Liberty, so that
its current enters at the tile's M6 pins), and the top's own cells drew
what the timer gives at SS with its default activity, 57 mW in all. The grid
of the placement on the 208 x 104 um tile was analysed in OpenROAD at
0.63 V, with the bump squares as the sources and M8 and M9 at the extraction
rules' 8.4 and 8.9 mohm/um.

.. list-table::
   :header-rows: 1

   * - Spine grid
     - Worst drop
     - Where
     - Tile pins
   * - M5 pairs every 7.872 um, M6 pairs every 10.8 um
     - 30.9 mV (4.9%)
     - sorted QR, x = 50 to 100 um, y = 210 to 240 um
     - 8.8 to 9.9 mV (1.4 to 1.6%)
   * - M5 pairs every 3.936 um, M6 pairs every 5.4 um
     - 17.6 mV (2.8%)
     - the same place
     - 8.7 to 9.9 mV (1.4 to 1.6%)

The drop from the bumps to the tile pins stays within the top's 1.8% at
this load. The worst cells are those of sorted QR, which packs its cells at
about half the core on the spine's west end, and their drop is in the cell
rails' feed rather than in the straps above M7: halving the M5 and M6
pitches nearly halved it. The spine has tracks to spare on both layers, so
the grid keeps the halved pitches. The hot spot still reads 2.8% at this
load, above the 1.8%; the next steps are to spread sorted QR over more of
the empty spine and to take the drop again with the workload's power.

The figures are at SS and 0.63 V against the specification's 0.7 V, and at
an assumed power, so they show where the grid is weak, not whether it
passes.

Not checked: the VSS net, the SRAMs' 5 and 3 mW, and the tile's own hot
spot at the crossings.
