# anemone_lra settings for the timing repair on the routed database

# Margins, in ps
# The repair reads its own extraction, which put the routed top of p12 about
# 60 ps better in setup and 15 ps worse in hold than the flow's parasitics,
# so hold keeps 5 ps in hand.
ECO_HOLD_MARGIN = 5
ECO_SETUP_MARGIN = 0
