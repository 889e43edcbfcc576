# Clock tree options of the layout tool beyond OpenROAD's
# laypnr's clock_tree_synthesis takes a skew and a slew aim of its own. A
# level's clock tree settings give them as CLOCK_TREE_SKEW and
# CLOCK_TREE_SLEW, in ps at SS, and put CLOCK_TREE_TOOL_ARGS in CTS_ARGS.
CLOCK_TREE_TOOL_ARGS = -max_skew $(CLOCK_TREE_SKEW) -max_slew $(CLOCK_TREE_SLEW)
