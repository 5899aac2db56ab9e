# dep_slice clock tree

source $::env(FLOW_LIB)/clock.tcl

# Estimate clock wires on M5, whose resistance is far below the platform's
# default clock estimate of 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net until the register tree is built
set ::sram_clocks [detach_macro_clocks clk]
