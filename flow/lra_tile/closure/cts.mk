# lra_tile settings from the clock tree on

include $(PROJECT_ROOT)/flow/lra_tile/config.mk
include $(FLOW_COMMON)/closure/cts.mk

# Clock tree
# The tile's tree must reach every register within 240 ps at SS with the
# late derate, with at most 50 ps of skew. SLVT buffers of x4 to x16 and a
# skew bound of 30 ps leave the rest for routing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
	-buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
