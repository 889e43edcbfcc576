# lra_tile flow settings

export DESIGN_NAME = lra_tile
export DESIGN_NICKNAME = lra_tile

include $(FLOW_COMMON)/config.mk

export SDC_FILE = $(PROJECT_ROOT)/flow/lra_tile/flow.sdc

# Floorplan
# Synthesis gives 6,362 um2 and the scan swap adds 497 um2. Repair, hold
# buffers and the clock tree add about a tenth, so 7,545 um2 at 52% wants a
# core of 14,510 um2. A die of exactly 2:1 with a margin of four rows on every
# side takes a core of 3,200 sites by 316 rows (172.80 x 85.32 um, 14,743 um2,
# 51% at that area) in a die of 174.96 x 87.48 um.
export DIE_AREA = 0 0 174.96 87.48
export CORE_AREA = 1.08 1.08 173.88 86.40

# Fences, pins and power grid
export PRE_PDN_TCL = $(PROJECT_ROOT)/flow/lra_tile/guide.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/lra_tile/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/lra_tile/pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
