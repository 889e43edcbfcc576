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
# 50 ps sooner. Nothing else on the tree moves. The wide trunk of p19 brought
# the tiles' registers 38 ps sooner against the top's tree, and the dispatch
# word into u_tile_7 missed by 44.4 ps after the routed repair (p19). With the
# gate 97 ps sooner the registers came 44 ps sooner and the word still missed
# by 33.3 ps, while its own inputs from the QR buffer kept 139 ps of setup and
# 156 ps of hold (p20): the gate now aims at 150 ps sooner.
#
# Balance of the port registers
# The tree builder does not balance gated branches against each other: in
# p21 the registers behind the matrix input's two gates came 60 ps after
# those of the result output (about 511 against 452 ps), and the port
# registers spread 48.5 ps from their mean, against the plan's 30 ps. With
# the input's gates 30 ps sooner (p22) they spread 30.1 ps: the input's
# ungated registers (mat_in's skid and block control, cfg_core's enable and
# status_core's matrix count, about 500 ps) and the output's (about 442 ps)
# lie at the two ends of the top's tree, 59 ps apart. The input's gates now
# come about 40 ps sooner, which pulls the mean down, and its ungated port
# registers each hang one level higher on the tree, about 30 ps sooner: at
# an aim of 15 ps half of them stayed, since one level is 28 to 30 ps.
export CLOCK_EARLY_GATES = u_dispatch.u_word_gate.u_icg \
	u_mat_in.u_skid_gate.u_icg:40 u_mat_in.u_out_gate.u_icg:40 \
	u_mat_in.skid_select*:30 u_mat_in.skid_valid*:30 u_mat_in.out_valid*:30 \
	u_mat_in.boundary*:30 u_mat_in.block_count*:30 u_cfg_core.cfg_enable*:30 \
	u_cfg_core.cfg_valid*:30 u_cfg_core.pending?_*:30 u_status_core.matrix_step*:30
export CLOCK_EARLY_PS = 150
# Moved registers on one net that see more slew than this (at the slow corner)
# get a buffer of their own; sign-off allows 60 ps at TT, about 80 at SS
export CLOCK_EARLY_SLEW_PS = 50
# Cells of that buffer, strongest first, and nets that its input may climb:
# the search keeps the pair that brings the port registers nearest their
# mean in the flow's estimate, the plan's balance read as the project's
# clock-tree check reads it (CLOCK_PORT_INPUTS and CLOCK_PORT_OUTPUTS there)
export CLOCK_EARLY_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
	BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
export CLOCK_EARLY_CLIMB = 3
# Where no pair meets CLOCK_EARLY_SLEW_PS, pairs within this of the least
# slew are the choice
export CLOCK_EARLY_SLEW_GIVE_PS = 5
export CLOCK_EARLY_PORT_INPUTS = mat_valid mat_data[*] mat_tag[*] mat_last res_ready
export CLOCK_EARLY_PORT_OUTPUTS = mat_ready res_valid res_data[*] res_last
