# lra_tile flow settings

export DESIGN_NAME = lra_tile
export DESIGN_NICKNAME = lra_tile

include $(FLOW_COMMON)/config.mk

export SDC_FILE = $(PROJECT_ROOT)/flow/lra_tile/flow.sdc

# Floorplan
# The die is derived from the synthesized area in the flow document.
export DIE_AREA = 0 0 130 65
export CORE_AREA = 1.08 1.08 128.92 63.92

# Pins and power grid
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/lra_tile/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/lra_tile/pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
