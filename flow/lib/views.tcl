# Timing view and parasitics of a routed block at one corner

# Write the model without the ports' drivers, and in a session of its own
# corner, because a session with several corners gives every view the slow
# clock-to-output
set ::writing_timing_model 1
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(FLOW_LIB)/clock.tcl

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $view_dir/${name}_$corner.spef
write_spef $spef
puts "views: wrote $spef"

# Read the SDC against the extracted tree, then the SPEF again, which a load
# set after it would otherwise miss
read_spef $spef
read_sdc $::env(SDC_FILE)
read_spef $spef

# Clock insertion delay at the registers
set latencies {}
foreach pin [register_clock_pins] {
  set arrival [pin_arrival $pin]
  if {$arrival eq ""} continue
  lappend latencies [expr {1e12 * $arrival}]
}
if {![llength $latencies]} {
  error "views: no register clock pin has an arrival"
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "views: %s clock insertion delay mean %.1f ps, %.1f to %.1f ps over %d registers (skew %.1f ps)" \
  $corner $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [llength $latencies] \
  [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
puts [format "views: %s mean_clock_arrival %.1f ps" $corner [mean_clock_arrival clk]]
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the model
set library ${name}_$corner
write_timing_model -library_name $library $view_dir/$library.lib
puts "views: wrote $view_dir/$library.lib"
