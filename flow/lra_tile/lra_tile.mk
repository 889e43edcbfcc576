# lra_tile make settings

lra_tile_JSON := designs/lra_tile.json
lra_tile_FLOW_SDC := flow/lra_tile/flow.sdc
lra_tile_SDC_SOURCES := constraints/lra_tile_common.sdc
lra_tile_MODE_SDC := constraints/lra_tile_func.sdc constraints/lra_tile_shift.sdc
