# anemone_lra flow settings

export DESIGN_NAME = anemone_lra
export DESIGN_NICKNAME = anemone_lra

include $(FLOW_COMMON)/config.mk

export SDC_FILE = $(PROJECT_ROOT)/flow/anemone_lra/flow.sdc

# Macros
# TILE_LEF and TILE_LIB come from the make settings: the tile's own views
# once it has them, a stand-in until then.
export FAKERAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export FAKERAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(TILE_LEF) $(FAKERAM_LEFS)
export ADDITIONAL_LIBS = $(TILE_LIB) $(FAKERAM_LIBS)
# The GDS merge takes the tile's layout where it exists, and one pattern for
# the macros without a layout of their own
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = $(if $(TILE_GDS),fakeram.*,fakeram.*|lra_tile)

# Floorplan
# The die follows from the tile's size in geometry.tcl, derived in the
# floorplan document.
GEOMETRY = TILE_LEF=$(TILE_LEF) PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) tclsh $(PROJECT_ROOT)/flow/anemone_lra/geometry.tcl
export DIE_AREA := $(shell $(GEOMETRY) die)
export CORE_AREA := $(shell $(GEOMETRY) core)
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/anemone_lra/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Scan flip-flops, swapped after the floorplan
export SCAN_SWAP_TCL = $(FLOW_COMMON)/scan_swap.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/anemone_lra/floorplan_post.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/anemone_lra/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Power grid, bumps to M1
export PDN_TCL = $(PROJECT_ROOT)/flow/anemone_lra/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/anemone_lra/bumps.tcl

# Routing: M8 and M9 carry power only
export MAX_ROUTING_LAYER = M7
# Clock nets that reach no register or macro, the trunk and the upper levels
# of the top's tree, route on M6 and M7, where the trunk's wide rule holds.
export MIN_CLK_ROUTING_LAYER = M6

# Placement
# The top's chains each end in a tile chain, so they have a stitch of their own.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/anemone_lra/scan_stitch.tcl
export PLACE_DENSITY = 0.60
