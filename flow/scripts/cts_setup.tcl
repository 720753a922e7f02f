# Clock tree setup

# The tree is routed on M4 and above, so its wires are estimated at M5's
# resistance rather than the platform's average of the lower layers.
set_wire_rc -clock -layer M5
