# Timing repair of a routed level, with the margins of its eco.mk
# A level's ECO_SDC_FILE replaces the flow's constraints for the repair;
# its ECO_VT_RECOVER names a script that runs after the repair, in the same
# session, with its VT_RECOVER_* settings, and its ECO_BALANCE_PS has the
# port registers' own clock buffers chosen again on the routed wires.

.PHONY: eco
eco:
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_AREA_PER_PERIOD=$(ECO_AREA_PER_PERIOD) \
	ECO_ROUNDS=$(ECO_ROUNDS) \
	ECO_VT_RECOVER=$(ECO_VT_RECOVER) VT_RECOVER_SHARE=$(VT_RECOVER_SHARE) VT_RECOVER_SLACK_PS=$(VT_RECOVER_SLACK_PS) \
	VT_RECOVER_SETUP_PS=$(VT_RECOVER_SETUP_PS) VT_RECOVER_BATCH=$(VT_RECOVER_BATCH) \
	ECO_BALANCE_PS=$(ECO_BALANCE_PS) ECO_BALANCE_SLEW_PS=$(ECO_BALANCE_SLEW_PS) \
	ECO_BALANCE_BUFFERS='$(ECO_BALANCE_BUFFERS)' ECO_BALANCE_INPUTS='$(ECO_BALANCE_INPUTS)' \
	ECO_BALANCE_OUTPUTS='$(ECO_BALANCE_OUTPUTS)' \
	ECO_SDC=$(or $(ECO_SDC_FILE),$(ECO_SDC)) \
	$(LAYPNR) -exit -no_splash tools/eco.tcl > $(ECO_LOG) 2>&1 || { tail -20 $(ECO_LOG); exit 1; }
	grep -A4 '^== ' $(ECO_LOG)
