# lra_tile make settings

lra_tile_JSON := designs/lra_tile.json
lra_tile_FLOW_SDC := flow/lra_tile/flow.sdc
lra_tile_SDC_SOURCES := constraints/lra_tile_common.sdc
lra_tile_MODE_SDC := constraints/lra_tile_func.sdc constraints/lra_tile_shift.sdc

# Modules whose cells the floorplan finds by name
lra_tile_KEEP := lra_boundary_cell lra_rotation_cell

# Floorplan and scan targets held by the floorplan check
# The die is sized for 52% once the clock tree and hold repair have added
# about a tenth, so a placed tile sits near 47%.
lra_tile_CHECK := CHECK_ASPECT=2.0 CHECK_UTIL_MIN=44 CHECK_UTIL_MAX=52 CHECK_PIN_SIDE=south \
	CHECK_PIN_LAYER=M5 CHECK_SUPPLY_LAYER=M6 CHECK_CHAINS=2
