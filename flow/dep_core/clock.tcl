# dep_core clock tree

source $::env(FLOW_LIB)/clock.tcl
source $::env(FLOW_LIB)/scan.tcl
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] tree.tcl]

# Estimate clock wires on M5, whose resistance is far below the platform's
# default clock estimate of 51 ohm/um
set_wire_rc -clock -layer M5

# Take the slice and SRAM clock pins off the clock net. The slices get a
# trunk of their own and the SRAMs hang on the register tree once it stands.
set ::slice_clocks {}
set ::sram_clocks {}
foreach pair [detach_macro_clocks clk] {
  lassign $pair inst_name net_name
  if {[[[[ord::get_db_block] findInst $inst_name] getMaster] getName] eq "dep_slice"} {
    lappend ::slice_clocks $pair
  } else {
    lappend ::sram_clocks $pair
  }
}

# Size the clock gates for their trees. An ICGx1 gave 113 ps of slew at SS
# into the first buffer of a 64-register branch.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^ICGx1_} [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "clock: $resized clock gates sized to $::env(CLOCK_GATE_CELL)"

# Root buffer at the core clock's pin
set ::clock_root [add_root_buffer clk $::env(CLOCK_TRUNK_BUFFER)]

# Free registers in regions, each behind a buffer of its own, and the clock
# gates in clusters behind one buffer for all gates
set free {}
foreach iterm [$::clock_root getITerms] {
  if {[$iterm isInputSignal] && ![regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
    lappend free $iterm
  }
}
set ::register_clusters [split_clock_net $::clock_root [register_regions $free] $::env(CLOCK_TRUNK_BUFFER) clock_region]
foreach cluster $::register_clusters {
  puts "clock: [[lindex $cluster 0] getName], [llength [lindex $cluster 1]] registers"
}
puts "clock: [center_clock_gates $::clock_root] clock gates moved to the middle of their registers"
set ::gate_clusters [cluster_clock_gates $::clock_root $::env(CLOCK_TRUNK_BUFFER) \
  $::env(GATE_CLUSTER_SPAN) $::env(GATE_CLUSTER_SIZE)]

# Let the tree builder build each region's tree, reg_clk's and each gate's
# own, and nothing above them. The register port's clock gets its root
# buffer once its tree stands, since the tree builder moves a buffer that
# drives one of its nets. The flow takes CTS_ARGS in place of its own
# flags once this script has run.
set nets [list [[[[ord::get_db_block] findBTerm reg_clk] getNet] getName]]
foreach cluster $::register_clusters {
  lappend nets [[[[lindex $cluster 0] findITerm Y] getNet] getName]
}
foreach cluster $::gate_clusters {
  foreach iterm [lindex $cluster 1] {
    lappend nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [join $nets " "]]
puts "clock: tree builder on [llength $nets] nets"
