# dep_core clock tree

source $::env(FLOW_LIB)/clock.tcl
source [file join [file dirname [info script]] legalize.tcl]

# Estimate clock wires on M5, whose resistance is far below the platform's
# default clock estimate of 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net until the register tree is
# built. The slices stay on it, and the tree builder starts them earlier than
# the registers by the insertion delay that their timing view gives.
set ::sram_clocks {}
set block [ord::get_db_block]
foreach pair [detach_macro_clocks clk] {
  lassign $pair inst_name net_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] eq "dep_slice"} {
    [$inst findITerm clk] connect [$block findNet $net_name]
    puts "clock: $inst_name/clk put back on $net_name"
  } else {
    lappend ::sram_clocks $pair
  }
}
