# Flow settings shared by every level

export PLATFORM = asap7
export CORNER = WC

# Threshold flavors
# LVT gives the flip-flops and clock buffers. RVT carries the kit's clock gate
# in the wrapper, and SLVT serves repair on the latest paths.
export ASAP7_USE_VT = LVT RVT SLVT

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TIE_SEPARATION = 0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Scan insertion
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl

# Timing repair after placement, then the checks
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/place_checks.tcl
