# Clock wires on M5
# The platform's clock estimate (51 ohm/um) is far above M5's, where the tree is routed.
set_wire_rc -clock -layer M5
