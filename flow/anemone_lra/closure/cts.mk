# anemone_lra settings from the clock tree on

include $(PROJECT_ROOT)/flow/anemone_lra/config.mk
include $(FLOW_COMMON)/closure/cts.mk

# Macro views for each corner
# The SRAMs have one view for every corner, which the constraints derate.
export SLOW_MACRO_LIBS = $(TILE_SLOW_LIB) $(FAKERAM_LIBS)
export FAST_MACRO_LIBS = $(TILE_FAST_LIB) $(FAKERAM_LIBS)

# Clock trunk and H-tree to the tiles
# SLVT BUFx12f about every 180 um bring the port to the tile pins in about
# 300 ps at SS.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/anemone_lra/closure/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/anemone_lra/closure/cts_post.tcl
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_SPACING = 180

# Tree of the top's own sinks
# The same bounds as the tile's tree: leaves of at most 24 sinks within
# 20 um, a slew aim of 60 ps at SS and 30 ps of skew.
CLOCK_TREE_SKEW = 30
CLOCK_TREE_SLEW = 60
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CLOCK_TREE_TOOL_ARGS) \
	-sink_clustering_size 24 -sink_clustering_max_diameter 20 \
	-buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# Useful skew for the dispatch word
# The dispatch word drives the matrix inputs of all eight tiles, the longest
# wires of the top, and its registers sat 260 ps behind the tile pins: the
# routed repair left -32.5 ps at u_tile_7's inputs (p15). Their own inputs,
# from the QR buffer's SRAMs, had 130 ps of setup and 67 ps of hold in hand
# (p16), so their clock gate is moved up the tree until it comes about
# 50 ps sooner. Nothing else on the tree moves.
export CLOCK_EARLY_GATES = u_dispatch.u_word_gate.u_icg
export CLOCK_EARLY_PS = 50
