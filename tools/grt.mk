# Global route hook of the router
# A level's global route settings take it as PRE_GLOBAL_ROUTE_TCL.
GRT_TOOL_TCL = $(PROJECT_ROOT)/tools/grt.tcl
