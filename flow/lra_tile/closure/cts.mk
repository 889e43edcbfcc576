# lra_tile settings from the clock tree on

include $(PROJECT_ROOT)/flow/lra_tile/config.mk
include $(FLOW_COMMON)/closure/cts.mk

# Clock tree
# The tile's tree must reach every register within 240 ps at SS with the
# late derate, with at most 50 ps of skew. SLVT buffers of x4 to x16 and a
# skew bound of 30 ps leave the rest for routing. Leaves of up to 63 sinks
# gave 96 ps of slew at TT against the limit of 60 (run t08). Leaves of at
# most 24 sinks within 20 um still gave 65 ps behind x4 buffers (run t09), so
# the leaves are x8 at least and the slew aim at SS is 45 ps.
CLOCK_TREE_SKEW = 30
CLOCK_TREE_SLEW = 45
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CLOCK_TREE_TOOL_ARGS) \
	-sink_clustering_size 24 -sink_clustering_max_diameter 20 \
	-buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
