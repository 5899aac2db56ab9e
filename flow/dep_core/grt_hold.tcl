# Setup and hold repair of the core at global route, in a session of its own
#
# The flow's global-route stage repairs setup and hold to its margins on the
# routes it holds while repairing, and then legalizes and routes the changed
# nets again. A new session on the stage's own database, with both corners,
# saw 70 endpoints under the hold margin and 5 under zero at FF (worst
# -2.4 ps), at the slices' inputs and scan ports (run 17), and the routed
# core kept those misses whatever the flow's margin (runs 15 and 18). Its
# setup fared the same way: the stage ended near zero, and the new session
# read -24 to -82 ps (run 22). This stage reads the database as the detailed
# router will, repairs setup (GRT_SETUP_MARGIN, if set) and then hold
# (GRT_HOLD_MARGIN) on a fresh global route, legalizes only the cells that
# the repairs added or resized, routes their nets and writes the database
# back for detailed routing, with the guides that it then follows.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DATABASE)
source $::env(FLOW_LIB)/routed_edit.tcl
# The slew repair can put a repeater over a slice, which must move out to a
# channel or strip, beyond the legalizer's default reach (run 42)
source [file join [file dirname [info script]] legalize.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]

global_route
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc hold_figures {} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set count 0
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(GRT_HOLD_MARGIN)] {
    incr count
  }
  list $worst $count
}
lassign [hold_figures] worst count
puts [format "grt_hold: before: worst hold %.2f ps, %d endpoints under the %s ps margin" $worst $count $::env(GRT_HOLD_MARGIN)]
puts [format "grt_hold: before: worst setup %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Repair, keeping the cells that exist where they are
set known {}
foreach inst [$block getInsts] {
  dict set known [$inst getName] [[$inst getMaster] getName]
}

# Slews first: repair_design mends every net within GRT_SLEW_MARGIN percent
# of its slew limit, since detailed routing adds to the estimate of global
# route. In run 32 two nets of 36 register inputs each, 50 um from their
# driver, read 302 ps at global route and 325 ps routed at FF, against the
# 320 ps of the registers' data pins; in run 39 two select nets of 103 and
# 56 inputs read 1.3 to 1.8 times their estimate (350.5 ps). The slew
# repair costs setup (to -101.5 ps on run 39's placement with a margin of
# 25%), so setup is repaired after it, to its own margin. The flow's stage
# ends its setup repair near zero on the routes that it holds, and the same
# database in a new session read 20 to 60 ps worse whenever the grid or the
# placement changed a little (run 22), as its hold did in run 17.
# Buffers are not removed: in run 23 the repair took a buffer out of the scan
# enable's tree to speed a flow-only path, and left 94 scan inputs on one
# BUFx5 at 356 ps of slew. repair_design then runs once more, without a
# margin, for any net that the setup repair left over its limits.
proc slew_violations {} {
  sta::with_output_to_variable report {
    report_check_types -max_slew -violators -format end
  }
  regexp -all {VIOLATED} $report
}
if {[info exists ::env(GRT_SETUP_MARGIN)] && $::env(GRT_SETUP_MARGIN) ne ""} {
  puts [format "grt_hold: before: %d pins over their slew limit" [slew_violations]]
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -verbose
  puts [format "grt_hold: after slew repair: worst setup %.2f ps, %d pins over their slew limit" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [slew_violations]]
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  repair_design -verbose
  puts [format "grt_hold: after setup repair: worst setup %.2f ps, %d pins over their slew limit" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [slew_violations]]
}
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose

# The cells that the repairs added or resized are legalized; the rest stay
set new_cells {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $known $name]} {
    lappend new_cells $inst
    incr added
  } elseif {[dict get $known $name] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
    incr resized
  }
}
puts "grt_hold: $added cells added, $resized resized"

global_route -start_incremental
set saved [lock_others $new_cells]
detailed_placement
restore_status $saved
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

lassign [hold_figures] worst count
puts [format "grt_hold: after: worst hold %.2f ps, %d endpoints under the %s ps margin" $worst $count $::env(GRT_HOLD_MARGIN)]
puts [format "grt_hold: after: worst setup %.2f ps, %d pins over their slew limit" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [slew_violations]]
write_db $::env(OUTPUT_DATABASE)
puts "grt_hold: wrote $::env(OUTPUT_DATABASE)"
