# Routed closure ECO

# Read the routed core at both corners with extracted wires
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
set spef $::env(ECO_DIR)/closure.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

# The sign-off extraction differs from this one by a few picoseconds, so
# every repair aims past zero by these margins (ps)
set setup_margin 5
set hold_margin 3
set slew_margin 5

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# List the pins whose slew is within the margin of their limit. The report
# lists the worst pins whether they pass or not, so an empty one means it
# was not read.
proc slew_pins {scene limit_margin} {
  set report $::env(ECO_DIR)/closure_slew.rpt
  report_check_types -scenes $scene -max_slew -format end -max_count 5000 > $report
  set pins {}
  set lines 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> name limit slew slack]} continue
    incr lines
    if {$slack < $limit_margin} {
      lappend pins $name
    }
  }
  close $handle
  if {!$lines} {
    error "closure: no slew checks in $report"
  }
  return $pins
}

proc slew_violations {scene limit_margin} {
  llength [slew_pins $scene $limit_margin]
}

# Print setup, hold and slew at both corners
proc report_state {label} {
  global slow fast
  set setup_wns [ps [sta::worst_slack_scene $slow max]]
  set setup_tns [ps [sta::total_negative_slack_scene_cmd $slow max]]
  set fast_setup [ps [sta::worst_slack_scene $fast max]]
  set slow_hold [ps [sta::worst_slack_scene $slow min]]
  set fast_hold [ps [sta::worst_slack_scene $fast min]]
  set setup_count [llength [ends slow max 0]]
  set hold_count [llength [concat [ends slow min 0] [ends fast min 0]]]
  puts [format "closure: %-8s SS setup WNS %7.1f ps TNS %8.1f ps (%d ends), FF setup WNS %6.1f ps" \
    $label $setup_wns $setup_tns $setup_count $fast_setup]
  puts [format "closure: %-8s hold WNS SS %6.1f ps FF %6.1f ps (%d ends), slew over limit SS %d FF %d" \
    $label $slow_hold $fast_hold $hold_count [slew_violations slow 0] [slew_violations fast 0]]
}

# Path ends below a slack (ps) at one scene
proc ends {scene delay slack} {
  sta::find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max [expr {$slack - 1e-3}]
}

# Instances that drive the data pins of a path
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set inst [$pin instance]
    dict set cells [get_full_name $inst] $inst
  }
  dict values $cells
}

# Next threshold voltage of the same footprint, or nothing
proc flavour {cell direction} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> base vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set lib_cell [get_lib_cells -quiet */$base[lindex $order $index]]
  if {$lib_cell eq ""} {
    return ""
  }
  return [lindex $lib_cell 0]
}

# Swap one master and keep the list of changed instances by database name
set swaps {}
set original {}

proc swap {inst lib_cell} {
  global swaps original
  set name [[sta::sta_to_db_inst $inst] getName]
  if {![dict exists $original $name]} {
    dict set original $name [get_property $inst ref_name]
  }
  replace_cell $inst $lib_cell
  set master [get_name $lib_cell]
  if {$master eq [dict get $original $name]} {
    dict unset swaps $name
  } else {
    dict set swaps $name $master
  }
}

# True if the instance drives a clock net (a buffer, inverter or gate of
# the clock tree)
proc on_clock_tree {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# With CLOSURE_CLOCK_FROZEN=1 (the ECO revision, whose clock tree is the
# base's, frozen), no cell of the clock tree is swapped
set clock_frozen [expr {[info exists ::env(CLOSURE_CLOCK_FROZEN)] && $::env(CLOSURE_CLOCK_FROZEN)}]

# Pair each instance with its next flavour, where it has one
proc candidates {insts direction} {
  global clock_frozen
  set found {}
  foreach inst $insts {
    if {$clock_frozen && [on_clock_tree $inst]} continue
    set lib_cell [flavour [get_property $inst ref_name] $direction]
    if {$lib_cell ne ""} {
      lappend found $inst $lib_cell
    }
  }
  return $found
}

# Worst and total hold slack over both corners
proc hold_state {} {
  global slow fast
  list [expr {min([ps [sta::worst_slack_scene $slow min]], [ps [sta::worst_slack_scene $fast min]])}] \
    [expr {[ps [sta::total_negative_slack_scene_cmd $slow min]] + [ps [sta::total_negative_slack_scene_cmd $fast min]]}]
}

report_state before
if {$clock_frozen} {
  puts "closure: clock tree frozen, no clock cell is swapped"
}
set setup_before [ps [sta::worst_slack_scene $slow max]]
set hold_before [lindex [hold_state] 0]

# Speed up the drivers of slow edges at either corner
proc drivers_of {pin} {
  set found {}
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
    if {[sta::is_clock $driver]} continue
    lappend found [$driver instance]
  }
  return $found
}

for {set round 1} {$round <= 2} {incr round} {
  set drivers {}
  foreach scene {slow fast} {
    foreach name [slew_pins $scene $slew_margin] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "closure: no pin $name from the slew report"
      }
      foreach inst [drivers_of $pin] {
        dict set drivers [get_full_name $inst] $inst
      }
    }
  }
  set found [candidates [dict values $drivers] faster]
  if {![llength $found]} break
  foreach {inst lib_cell} $found {
    swap $inst $lib_cell
  }
  report_state "slew $round"
}

# Speed up every cell on the failing setup paths, one step a round
for {set round 1} {$round <= 2} {incr round} {
  set cells {}
  foreach path_end [ends slow max $setup_margin] {
    foreach inst [path_cells $path_end] {
      dict set cells [get_full_name $inst] $inst
    }
  }
  if {![dict size $cells]} break
  foreach {inst lib_cell} [candidates [dict values $cells] faster] {
    swap $inst $lib_cell
  }
  report_state "setup $round"
}

# Find the clock buffer that drives the instance of a pin
proc clock_buffer {pin} {
  if {$pin eq "" || [$pin is_top_level_port]} {
    return ""
  }
  foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "direction==input"] {
    if {![sta::is_clock $clock_pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] {
      return [$driver instance]
    }
  }
  return ""
}

# Swap, and undo the swap if it costs setup, slew or hold elsewhere
proc try_swap {inst lib_cell} {
  global slow setup_floor slew_floor
  set before [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
  lassign [hold_state] hold_wns hold_tns
  swap $inst $lib_cell
  lassign [hold_state] new_wns new_tns
  if {[ps [sta::worst_slack_scene $slow max]] < $setup_floor || [slew_violations slow 0] > $slew_floor
      || $new_wns < $hold_wns || $new_tns < $hold_tns} {
    swap $inst $before
    return 0
  }
  return 1
}

# Slow down cells on the failing hold paths, one at a time. Where the data
# cells are RVT already, the capture clock's last buffer is sped up instead,
# unless the clock tree is frozen.
# Clock buffers are never slowed, because an RVT clock buffer adds to the
# clock slew at the typical corner. A swap is kept only if setup, slew and
# hold elsewhere stay where they were.
set setup_floor [expr {min($setup_margin, [ps [sta::worst_slack_scene $slow max]])}]
set slew_floor [slew_violations slow 0]
for {set round 1} {$round <= 4} {incr round} {
  set cells {}
  set capture {}
  foreach scene {fast slow} {
    foreach path_end [ends $scene min $hold_margin] {
      foreach inst [path_cells $path_end] {
        dict set cells [get_full_name $inst] $inst
      }
      set buffer [clock_buffer [get_property $path_end endpoint]]
      if {$buffer ne ""} {
        dict set capture [get_full_name $buffer] $buffer
      }
    }
  }
  if {![dict size $cells]} break
  set kept 0
  foreach {inst lib_cell} [candidates [dict values $cells] slower] {
    incr kept [try_swap $inst $lib_cell]
  }
  if {!$kept} {
    foreach {inst lib_cell} [candidates [dict values $capture] faster] {
      incr kept [try_swap $inst $lib_cell]
    }
  }
  report_state "hold $round"
  if {!$kept} break
}

report_state after

# Stop the flow if the swaps made setup or hold worse
if {[ps [sta::worst_slack_scene $slow max]] < min(0, $setup_before)} {
  error "closure: the swaps made setup worse"
}
if {[lindex [hold_state] 0] < min(0, $hold_before)} {
  error "closure: the swaps made hold worse"
}

# Share of SLVT cells among the standard cells
set standard 0
set fastest 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} continue
  incr standard
  if {$vt eq "SL"} {
    incr fastest
  }
}
set share [expr {100.0 * $fastest / $standard}]
puts [format "closure: %d of %d standard cells are SLVT (%.1f%%)" $fastest $standard $share]
if {$share > 10} {
  error "closure: SLVT is over 10% of the cells, which costs too much leakage"
}

# Write the swaps for a session without extraction, which keeps the
# router's patches in the database
set handle [open $::env(SWAPS) w]
dict for {name master} $swaps {
  puts $handle "$name\t$master"
}
close $handle
puts "closure: [dict size $swaps] cells to swap, in $::env(SWAPS)"
