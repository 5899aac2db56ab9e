# dep_core timing repair after the clock tree

source $::env(FLOW_LIB)/scan.tcl
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] tree.tcl]

# Hang the SRAM clock pins on the register tree ahead of the flops. The SRAMs
# need about 50 ps of hold on their inputs, and an early clock gives it
# without chains of hold buffers.
set_propagated_clock [all_clocks]
set ::tree_clock clk
attach_macro_clocks $::sram_clocks clk [expr {$::env(SRAM_CLOCK_LEAD) * 1e-12}] BUFx4f_ASAP7_75t_L

# Delay the port registers on either edge, and the slices, where the tree
# clocks them early, so that both edges and the slices' flops see the top's
# mean edge
set target [register_mean_arrival]
set tolerance [expr {$::env(CLOCK_TOLERANCE) * 1e-12}]
foreach {patterns forward} [list $::env(SAMPLE_PORTS) 1 $::env(BASIS_PORTS) 0] {
  set pins [lmap flop [port_registers $patterns $forward] {get_pins [$flop getName]/CLK}]
  set added [balance_clock_pins $pins 0.0 $target $tolerance BUFx4f_ASAP7_75t_L]
  puts "clock: $added buffers ahead of the port registers of $patterns"
}
set insertion [liberty_insertion $::env(SLICE_VIEWS)/dep_slice_slow.lib clk]
puts [format "clock: slice insertion delay %.1f ps" [expr {1e12 * $insertion}]]
set pins [get_pins -of_objects [get_cells -filter "ref_name == dep_slice" *] -filter "name == clk"]
set added [balance_clock_pins $pins $insertion $target $tolerance BUFx4f_ASAP7_75t_L]
puts "clock: $added buffers ahead of the slices"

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
