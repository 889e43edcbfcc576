# anemone_lra settings for the timing repair on the routed database

# Margins, in ps
# The repair reads its own extraction, which put the routed top of p12 about
# 60 ps better in setup and 15 ps worse in hold than the flow's parasitics,
# so hold keeps 5 ps in hand.
ECO_HOLD_MARGIN = 5
# Sign-off's extraction read the paths from the west tiles to the collect
# unit up to 15 ps worse than the repair's own in p17 (-6.4 ps against
# +9.0 ps), so setup keeps 20 ps in hand.
ECO_SETUP_MARGIN = 20

# Constraints of the repair: the flow's, with the scan outputs at one period
ECO_SDC_FILE = flow/anemone_lra/closure/eco.sdc

# Price of area against period, in percent of area for 1% of the period
# In p14 the repair left -32.8 ps on the paths from the dispatch registers to
# u_tile_7's matrix inputs, the longest wires of the top, and stopped where
# its default price made further steps cost more area than they gained,
# with 680% of the cells' area still free in the core. The price for a core
# with that much room is 10 to 30.
ECO_AREA_PER_PERIOD = 20

# Rounds of repair
# In p19 the repair still gained 40 to 90 ps a round when its three rounds
# were spent (-243.9, -152.1, -85.8, -46.5 ps), and stopped at -44.4 ps on
# the dispatch word into u_tile_7 and the west tiles' results into the
# collect unit.
ECO_ROUNDS = 6

# Threshold recovery after the repair
# p25 left 25.2% of the top's standard cells in SLVT, against the plan's
# 25%; 14,372 of its 34,992 SLVT cells were buffers of the slew and load
# repair, most of them off the critical paths. SLVT cells with 60 ps of setup
# slack or more take their LVT twin, most slack first, until at most 24% are
# SLVT (a point in hand, since the share is counted again on the final
# layout); no batch may bring the worst setup slack under the repair's
# margin of 20 ps.
ECO_VT_RECOVER = flow/common/closure/eco_vt_recover.tcl
VT_RECOVER_SHARE = 24.0
VT_RECOVER_SLACK_PS = 60
VT_RECOVER_SETUP_PS = $(ECO_SETUP_MARGIN)
VT_RECOVER_BATCH = 500

# Port registers' own clock buffers, chosen again on the routed wires
# The clock tree step chooses them on the placement estimate, which read
# u_cfg_core's three port registers 24 ps later and u_mat_in.out_valid 6 ps
# earlier than the routed wires of p28d did, so that out_valid came 30.4 ps
# after the port registers' mean at SS in sign-off, against the plan's
# 30 ps. The routed repair's extraction read both groups within 2.3 ps of
# sign-off. A group more than 20 ps from the mean tries the tree step's
# cells and nets again; the slew bound is the tree step's, at SS.
ECO_BALANCE_PS = 20
ECO_BALANCE_SLEW_PS = 50
ECO_BALANCE_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
	BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
ECO_BALANCE_INPUTS = mat_valid mat_data[*] mat_tag[*] mat_last res_ready
ECO_BALANCE_OUTPUTS = mat_ready res_valid res_data[*] res_last
