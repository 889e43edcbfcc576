# lra_tile flow settings

export DESIGN_NAME = lra_tile
export DESIGN_NICKNAME = lra_tile

include $(FLOW_COMMON)/config.mk

export SDC_FILE = $(PROJECT_ROOT)/flow/lra_tile/flow.sdc

# Floorplan
# Synthesis gives 9,464 um2 and the scan swap adds 604 um2. Repair, hold
# buffers and the clock tree add about a tenth, so 11,070 um2 at 52% wants a
# core of 21,290 um2. At 2:1 that is 3,820 sites by 378 rows (206.28 x
# 102.06 um), and a margin of four rows on every side gives a die of
# 208.44 x 104.22 um.
export DIE_AREA = 0 0 208.44 104.22
export CORE_AREA = 1.08 1.08 207.36 103.14

# Pins and power grid
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/lra_tile/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/lra_tile/pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
