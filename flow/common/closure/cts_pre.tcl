# Clock wires before the tree

# Estimate clock wires as M5
# The platform's clock wire value (51 ohm/um) is that of the lowest layers,
# while the tree is routed from M4 up, where M5 has 19 ohm/um.
set_wire_rc -clock -layer M5
