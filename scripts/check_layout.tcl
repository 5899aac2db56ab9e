# Routed layout figures

set targets {
  dep_slice {
    utilization_pct 53.0
    utilization_tolerance 1.0
  }
  dep_core {
    aspect {1.8 2.2}
    channel_um 10.0
  }
}
set allowed_orientations {R0 R180 MX MY}

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "layout: pass  $message"
  } else {
    puts "layout: FAIL  $message"
    incr ::failures
  }
}

proc stop {message} {
  puts "layout: FAIL  cannot run: $message"
  exit 2
}

proc um {value} {
  return [expr {$value / double($::scale)}]
}

foreach name {LEVEL DATABASE WORK} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
if {![dict exists $targets $level]} {
  stop "no targets for $level"
}
set target [dict get $targets $level]
set root [file dirname [file dirname [file normalize [info script]]]]
set floorplan_script $root/flow/$level/floorplan.tcl
foreach path [list $::env(DATABASE) $floorplan_script $root/flow/lib/floorplan.tcl $root/flow/outline.mk] {
  if {![file readable $path]} {
    stop "missing $path"
  }
}

puts "layout: $level, database $::env(DATABASE)"
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(DATABASE) holds no design"
}
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "layout: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [um [$core dx]] [um [$core dy]]]

# Sort the instances
set macros {}
set cells {}
set taps {}
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match *TAPCELL* [$master getName]]} {
    lappend taps $inst
  } elseif {[$master isFiller]} {
    incr fill
  } else {
    lappend cells $inst
  }
}
puts "layout: [llength $macros] macros, [llength $cells] cells, [llength $taps] taps, $fill fill and decap cells"

# Routed: signal nets carry wires
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
check [expr {$signal_nets > 0 && $routed == $signal_nets}] "$routed of $signal_nets signal nets routed"

# Record where the level's floorplan script puts the macros and pins. It is
# run with its placing procedures replaced by ones that only take notes.
set work $::env(WORK)
file mkdir $work
set shim [open $work/floorplan.tcl w]
puts $shim "source $root/flow/lib/floorplan.tcl"
puts $shim {
proc place_macro_at {inst x y orientation} {
  lappend ::planned_macros [list [$inst getName] $x $y $orientation]
}
proc place_edge_pins {edge layer names from to} {
  lappend ::planned_pins [list $edge $layer $names $from $to]
}
}
close $shim
set planned_macros {}
set planned_pins {}
set settings {}
set handle [open $root/flow/outline.mk]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^([A-Z_]+)\s*=\s*([0-9.]+)\s*$} $line -> name value]} {
    set ::env($name) $value
  }
}
close $handle
set ::env(FLOW_LIB) $work
# The script's closing count of ports fails on a routed block, which has
# supply ports too. Every signal port is checked below instead.
if {[catch {source $floorplan_script} message]} {
  if {![regexp {^floorplan: \d+ of \d+ ports placed$} $message]} {
    stop "the floorplan script stops: $message"
  }
}
puts "layout: [llength $planned_macros] macros and [llength $planned_pins] pin groups planned by $floorplan_script"

# Orientations: no SRAM may turn a quarter, and a block turns its SRAMs with it
puts "layout: orientations"
set turned 0
foreach inst $macros {
  if {[$inst getOrient] ni $allowed_orientations} {
    incr turned
    puts "layout: [$inst getName] ([[$inst getMaster] getName]) is [$inst getOrient]"
  }
}
check [expr {$turned == 0}] "every macro in [join $allowed_orientations {, }] ([llength $macros] macros, $turned turned)"

# Macros where the floorplan puts them
puts "layout: macros"
foreach plan $planned_macros {
  lassign $plan name x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check 0 "$name exists"
    continue
  }
  set box [$inst getBBox]
  set off [expr {max(abs([um [$box xMin]] - $x), abs([um [$box yMin]] - $y))}]
  check [expr {[$inst getOrient] eq $orientation && $off < 0.5}] \
    [format "%s %s at %.2f %.2f (planned %s at %.2f %.2f)" $name [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] $orientation $x $y]
}

# Pins: each on its planned edge and layer, in the planned order, within the
# planned span
puts "layout: pins"
set listed {}
foreach group $planned_pins {
  lassign $group edge layer names from to
  set wrong 0
  set order {}
  set half_pitch [expr {[llength $names] > 1 ? ($to - $from) / (2.0 * ([llength $names] - 1)) : 0.5}]
  foreach name $names {
    dict set listed $name 1
    set term [$block findBTerm $name]
    if {$term eq "NULL" || ![llength [$term getBPins]]} {
      incr wrong
      puts "layout: $name has no pin"
      continue
    }
    set pin [lindex [$term getBPins] 0]
    set box [$pin getBBox]
    set boxes [$pin getBoxes]
    set pin_layer [expr {[llength $boxes] ? [[[lindex $boxes 0] getTechLayer] getName] : ""}]
    switch $edge {
      north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
      west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
      east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    }
    set along [um [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
    if {!$on_edge || $pin_layer ne $layer || $along < $from - $half_pitch || $along > $to + $half_pitch} {
      incr wrong
      if {$wrong <= 5} {
        puts [format "layout: %s on %s at %.3f um, %s" $name $pin_layer $along [expr {$on_edge ? "on the $edge edge" : "off the $edge edge"}]]
      }
    }
    lappend order [list $name $along]
  }
  set swapped 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [lindex $order [expr {$index - 1}]] previous_name previous
    lassign [lindex $order $index] name along
    if {$along <= $previous} {
      incr swapped
      if {$swapped <= 5} {
        puts [format "layout: %s (%.3f) is not beyond %s (%.3f)" $name $along $previous_name $previous]
      }
    }
  }
  set span [format "%.2f to %.2f um" $from $to]
  check [expr {$wrong == 0}] "[llength $names] pins on the $edge edge, $layer, from $span ($wrong elsewhere)"
  check [expr {$swapped == 0}] "[llength $names] pins on the $edge edge in the planned order ($swapped out of order)"
}
set unlisted 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$term getName]]} {
    incr unlisted
    puts "layout: [$term getName] has no planned place"
  }
}
check [expr {$unlisted == 0}] "every signal port planned ($unlisted not)"

# Slice utilization: cells, taps and SRAMs over the core, fill left out
if {[dict exists $target utilization_pct]} {
  puts "layout: utilization"
  set areas {}
  foreach {kind instances} [list cells $cells taps $taps macros $macros] {
    set area 0.0
    foreach inst $instances {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    dict set areas $kind $area
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "layout: cells %.1f um2, taps %.1f um2, SRAMs %.1f um2, core %.1f um2" \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $core_area]
  set goal [dict get $target utilization_pct]
  set tolerance [dict get $target utilization_tolerance]
  check [expr {abs($utilization - $goal) <= $tolerance}] \
    [format "utilization %.2f%% within %.1f of %.1f%%" $utilization $tolerance $goal]
}

# Core outline and the channels between the slices
if {[dict exists $target aspect]} {
  puts "layout: outline and channels"
  lassign [dict get $target aspect] low high
  set ratio [expr {$die_width / $die_height}]
  check [expr {$ratio >= $low && $ratio <= $high}] [format "outline ratio %.3f within %.1f to %.1f" $ratio $low $high]
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "dep_slice"} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  check [expr {[llength $slices] == 4}] "four slices ([llength $slices] found)"
  set previous ""
  foreach item [lsort -integer -index 0 $slices] {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      set overlap_y [expr {[$box yMax] > [$previous yMin] && [$previous yMax] > [$box yMin]}]
      check [expr {$overlap_y && $gap >= 0 && $gap <= [dict get $target channel_um]}] \
        [format "channel west of %s %.3f um, at most %.1f" [$inst getName] $gap [dict get $target channel_um]]
    }
    set previous $box
  }
}

if {$failures} {
  puts "layout: FAIL $level: $failures checks failed"
  exit 1
}
puts "layout: PASS $level: all checks passed"
exit 0
