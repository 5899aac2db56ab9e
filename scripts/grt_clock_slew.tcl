# Clock-pin slew of a global-routed database at one corner, on the global
# router's parasitics: a quick judge of a clock-tree change before detailed
# routing (run 14). Its figures run about 10% above the extracted ones
# (run 10: 133 register and block clock pins over 60 ps at TT and 85.3 ps at
# worst here, 60 and 77.8 ps in sign-off).
#
#   LIB_FILES=... DATABASE=5_1_grt.odb PLATFORM_DIR=... SDC_FILE=... LIMIT_PS=60 \
#     openroad -exit scripts/grt_clock_slew.tcl
foreach name {LIB_FILES DATABASE PLATFORM_DIR SDC_FILE LIMIT_PS} {
  if {![info exists ::env($name)]} {
    puts "grt_slew: FAIL $name is not set"
    exit 1
  }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set limit $::env(LIMIT_PS)
set pins 0; set over 0; set sinks_over 0; set worst 0; set worst_sink 0; set worst_name ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {set worst $slew}
  if {$slew > $limit} {incr over}
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[get_property $pin direction] eq "input" && ![regexp {^(BUF|HB|INV|CKINV|ICG)} $cell]} {
    if {$slew > $limit} {incr sinks_over}
    if {$slew > $worst_sink} {set worst_sink $slew; set worst_name [get_full_name $pin]}
  }
}
if {$pins == 0} {
  puts "grt_slew: FAIL no pin carries a clock"
  exit 1
}
puts [format "grt_slew: %d clock pins, %d over %s ps, worst %.1f ps; sinks over %d, worst sink %.1f ps at %s" \
  $pins $over $limit $worst $sinks_over $worst_sink $worst_name]
puts [format "grt_slew: setup WNS %.1f ps hold WNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
