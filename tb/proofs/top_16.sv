// Bank ownership of the tile, for tile mutant 16

`include "tile_8.sv"
