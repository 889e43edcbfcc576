# anemone_lra settings for global route

include $(PROJECT_ROOT)/flow/anemone_lra/closure/cts.mk

# Repair without the router's buffering against crosstalk, which no limit
# asks for and which took most nets of the spine over the tiles
include $(PROJECT_ROOT)/tools/grt.mk
export PRE_GLOBAL_ROUTE_TCL = $(GRT_TOOL_TCL)
