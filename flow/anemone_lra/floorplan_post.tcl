# After the floorplan of anemone_lra

# Swap the flip-flops for scan flip-flops
source $::env(SCAN_SWAP_TCL)

# Read the constraints again
# Those on the scan inputs of the flip-flops match nothing until the swap,
# and the flow writes the constraints in force at the end of this step.
read_sdc $::env(PROJECT_ROOT)/flow/anemone_lra/flow.sdc
