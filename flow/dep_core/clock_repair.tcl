# dep_core timing repair after the clock tree

source $::env(FLOW_LIB)/scan.tcl
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] tree.tcl]

set_propagated_clock [all_clocks]
set ::tree_clock clk
set tolerance [expr {$::env(CLOCK_TOLERANCE) * 1e-12}]

# Root buffer at the register port's clock pin
add_root_buffer reg_clk $::env(CLOCK_TRUNK_BUFFER)

# Leaf buffers beside their registers, and the first buffer of each tree
# on the way from its driver to its loads
pull_leaf_buffers $::env(CLOCK_LEAF_DISTANCE)
pull_tree_roots $::env(CLOCK_LEAF_DISTANCE)

# Split the tree builder's nets whose loads see a slow edge at SS, with leaf
# wires judged on the layer that the router gives them (plan, Leaf buffers
# and slow clock nets)
set split [split_slow_clock_nets $::env(CLOCK_SPLIT_SLEW) $::env(CLOCK_LEAF_LAYER) M5]
puts "clock: $split buffers added by splitting slow clock nets"

# Bring the regions onto the latest region's edge and each gate cluster's
# registers onto the free registers' mean, within half a buffer's delay
set step_tolerance [expr {$::env(CLOCK_STEP_TOLERANCE) * 1e-12}]
line_up_clusters $::register_clusters $::gate_clusters $step_tolerance $::env(CLOCK_TRUNK_BUFFER)

# Slice trunk and drivers, then the slices' registers onto the top's mean
# The arrivals here are late ones, with the SDC's 5% late derate, so the
# slice's insertion takes it too
set insertion [expr {1.05 * [block_insertion $::env(SLICE_VIEWS)/dep_slice_slow.lib clk]}]
puts [format "clock: slice insertion delay %.1f ps" [expr {1e12 * $insertion}]]
set trunk [build_slice_trunk $::clock_root [lmap pair $::slice_clocks {lindex $pair 0}] \
  $::env(CLOCK_TRUNK_BUFFER) $::env(SLICE_CLOCK_DRIVER) $::env(CLOCK_TRUNK_SEGMENT)]
set trunk [line_up_slices $::clock_root $trunk $insertion $step_tolerance $::env(CLOCK_TRUNK_BUFFER)]

# Hang the SRAM clock pins on the register tree ahead of the flops. The SRAMs
# need about 50 ps of hold on their inputs, and an early clock gives it
# without chains of hold buffers. The target lead is larger than that,
# because a pin lands up to 30 ps from its target. The SRAM's clock pin
# loads 25 fF, which gave a BUFx4f 83 ps of slew at SS (run 28).
attach_macro_clocks $::sram_clocks clk [expr {$::env(SRAM_CLOCK_LEAD) * 1e-12}] $::env(SRAM_CLOCK_BUFFER)

# Repeat the long clock wires, then line everything up again for the delay
# that the repeaters added
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)
set repeated [repeat_clock_wires $::env(CLOCK_REPEAT_LENGTH) $::env(CLOCK_TRUNK_BUFFER)]
puts "clock: $repeated repeaters on the long wires of the distribution"
line_up_clusters $::register_clusters $::gate_clusters $step_tolerance $::env(CLOCK_TRUNK_BUFFER)
line_up_slices $::clock_root $trunk $insertion $step_tolerance $::env(CLOCK_TRUNK_BUFFER)

# Delay the port registers on either edge where the tree clocks them early
set target [register_mean_arrival]
foreach {patterns forward} [list $::env(SAMPLE_PORTS) 1 $::env(BASIS_PORTS) 0] {
  set pins [lmap flop [port_registers $patterns $forward] {get_pins [$flop getName]/CLK}]
  set added [balance_clock_pins $pins 0.0 $target $tolerance BUFx4f_ASAP7_75t_L]
  puts "clock: $added buffers ahead of the port registers of $patterns"
}

# Report the edges at the slices, SRAMs and port registers against the top's registers
report_clock_edges clk $insertion
report_clock_edges reg_clk

# Read the SDC again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(CORE_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
