# dep_core scan chains and spare cells

source $::env(FLOW_LIB)/scan.tcl
source [file join [file dirname [info script]] spares.tcl]

# Stitch the top's own flops by location: three chains on the core clock and
# one on the register port clock. The slices' chains pass through the slices.
set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
file delete -force $chain_file
set ports {}
for {set bit 16} {$bit < 19} {incr bit} {
  lappend ports [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
}
stitch_scan_chains $ports [scan_flops clk] -first 16 -max_length 1200 \
  -sync_first $::env(SCAN_KEEP) -file $chain_file
stitch_scan_chains [list {scan_in[19] scan_out[19]}] [scan_flops reg_clk] -first 19 \
  -max_length 1200 -sync_first $::env(SCAN_KEEP) -file $chain_file
check_scan_stitched

# Release the port registers to the legalizer
foreach flop $::port_registers {
  $flop setPlacementStatus PLACED
}
check_port_registers $::env(SAMPLE_PORTS) $::env(BASIS_PORTS) $::env(PORT_REGISTER_REACH)

# Add spare cells for the I/O ECO: five groups in the southern half of the
# east strip, where the basis pins will move, one level with the basis pins
# now, and three along the west end of the north strip beside the sample
# pins
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set east [expr {[$core xMax] / double($scale) - 7.0}]
set north [expr {[$core yMax] / double($scale) - 8.0}]
set spares {}
set index 0
foreach y {12 34 56 78 100 126} {
  lappend spares {*}[add_spare_group spare_$index $east $y clk $::env(SCAN_ENABLE_PORT)]
  incr index
}
foreach x {8 36 64} {
  lappend spares {*}[add_spare_group spare_$index $x $north clk $::env(SCAN_ENABLE_PORT)]
  incr index
}

# Connect the supplies of the new cells and of the placer's buffers
global_connect

# Set every spare but the flops dont_touch, once its supplies are connected,
# since global_connect skips dont_touch cells. A dont_touch flop would stop
# the tree builder.
foreach cell $spares {
  if {![regexp {^SDF} [[$cell getMaster] getName]]} {
    $cell setDoNotTouch 1
  }
}
