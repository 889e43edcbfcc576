# lra_tile flow settings

export DESIGN_NAME = lra_tile
export DESIGN_NICKNAME = lra_tile

include $(FLOW_COMMON)/config.mk

export SDC_FILE = $(PROJECT_ROOT)/flow/lra_tile/flow.sdc

# Floorplan
# Synthesis gives 6,362 um2 and the scan swap adds 497 um2. Repair, hold
# buffers and the clock tree brought the routed tile to 7,416 um2 (run t12),
# so 52% wants a core of 14,262 um2. A die of exactly 2:1 with a margin of
# four rows on every side takes a core of 3,140 sites by 310 rows (169.56 x
# 83.70 um, 14,192 um2, 52.3% at that area) in a die of 171.72 x 85.86 um.
export DIE_AREA = 0 0 171.72 85.86
export CORE_AREA = 1.08 1.08 170.64 84.78

# Fences, pins and power grid
export PRE_PDN_TCL = $(PROJECT_ROOT)/flow/lra_tile/guide.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/lra_tile/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/lra_tile/pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
