# dep_slice ECO

# Read the routed slice at both corners with extracted wires
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_DIR)/eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc report_state {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "eco: %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew violations" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::max_slew_violation_count]]
}

# Drivers of the pins over their slew limit
proc slew_drivers {report} {
  report_check_types -max_slew -violators > $report
  set drivers {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "eco: no pin $name from the slew report"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [$driver instance]] [$driver instance]
    }
  }
  close $handle
  dict values $drivers
}

report_state before

# Swap each driver of a slow edge to the next faster threshold voltage of
# the same footprint, which leaves placement and wires as they are. Two
# rounds reach SLVT.
set swaps {}
for {set round 0} {$round < 2} {incr round} {
  set drivers [slew_drivers $::env(ECO_DIR)/slew_$round.rpt]
  if {![llength $drivers]} break
  foreach inst $drivers {
    set cell [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_L$} $cell _ASAP7_75t_SL faster] && ![regsub {_ASAP7_75t_R$} $cell _ASAP7_75t_L faster]} {
      puts "eco: [get_full_name $inst] ($cell) has no faster flavour"
      continue
    }
    set lib_cell [get_lib_cells -quiet */$faster]
    if {$lib_cell eq ""} {
      puts "eco: no $faster for [get_full_name $inst]"
      continue
    }
    replace_cell $inst [lindex $lib_cell 0]
    puts "eco: [get_full_name $inst] $cell to $faster"
    dict set swaps [[sta::sta_to_db_inst $inst] getName] $faster
  }
  report_state "round [expr {$round + 1}]"
}

# Keep the result only where hold still holds
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] < 0} {
  error "eco: the swaps broke hold"
}

# Write the swaps for a session without extraction, which drops the
# router's patches from the database
set handle [open $::env(SWAPS) w]
dict for {name master} $swaps {
  puts $handle "$name\t$master"
}
close $handle
puts "eco: [dict size $swaps] cells to swap, in $::env(SWAPS)"
