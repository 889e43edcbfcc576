Top: SRAM pin access and grid trial
===================================

A result bank (a fakeram_256x128 west of a fakeram7_256x256, 4.32 um apart)
was routed in a scratch block of 90 x 90 um with the top's grid script, one
flip-flop on every SRAM pin, and a placement blockage over the gap and the
SRAMs, so that the cells sat west of the bank and every pin of the 256x256
had to leave through the gap and cross the 256x128. A single 256x256 facing
east stood for the QR banks. The router ran to the end each time, and its
checker was run again on the routed R0 bank with the grid in place.

.. list-table::
   :header-rows: 1

   * - Case
     - Orientation, y (um)
     - Router markers
     - Wiring faults
     - Wire (um)
   * - Result bank
     - R0, 2.16
     - 0
     - 0
     - 32,054, of it 10,288 on M6
   * - Result bank
     - MX, 2.16
     - stopped: DRT-0073, 790 pins without access
     -
     -
   * - Result bank
     - MX, 3.24
     - 0
     - 0
     - 32,030
   * - QR bank
     - MY, 2.16
     - 0
     - 0
     - 12,490
   * - QR bank
     - R180, 3.24
     - 0
     - 0
     - 12,445

The checker found no marker on the routed R0 bank, the grid's V6 and V8
arrays included.

The failed case had the flipped SRAMs at y = 2.16 um. The SRAMs' M4 pins
sit 0.060 um above the bottom of each 0.144 um step in R0 and 0.060 um below
its top when flipped, so a flipped SRAM at a multiple of 0.048 um puts every
pin between two M4 tracks. Flipped SRAMs now sit at odd multiples of
1.08 um and unflipped ones at multiples of 2.16 um, which the floorplan
geometry enforces.

A first R0 run without the blockage placed the 256x256's flip-flops in the
gap itself, so no wire crossed the 256x128 and nothing was tested; the
blockage made the case the real one, where the cells sit in the east
channel.

Not checked: the SRAMs' hold buffers (the trial had none) and the rule deck
of the GDS.
