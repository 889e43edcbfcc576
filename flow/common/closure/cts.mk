# Settings from the clock tree on, shared by every level

# Corners
# Repair sees the slow and the fast corner together, each with the macros'
# own views.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# Clock tree
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so repair waits for the constraints to be read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/closure/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/closure/cts_post.tcl
export CLOSURE_SDC = $(SDC_FILE)
export CLOSURE_REPORTS = $(WORK_HOME)/closure

# Skew and slew aims of the tree, which the layout tool's own options take
include $(PROJECT_ROOT)/tools/cts.mk

# Margins
# Hold inside a partition reads a few picoseconds worse in flat timing than
# alone, so repair keeps 15 ps in hand.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
