# dep_core clock tree

# Estimate clock wires on M5, whose resistance is far below the platform's
# default clock estimate of 51 ohm/um
set_wire_rc -clock -layer M5
