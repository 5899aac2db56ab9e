# dep_core I/O ECO

source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(PROJECT_DIR)/flow/dep_core/spares.tcl
source [file join [file dirname [info script]] eco_lib.tcl]

# Read the routed base at both corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(BASE_DATABASE)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach $::env(CLOCK_LEAF_REACH)

# Find the basis ports in their order on the edge, the register and
# buffers behind each, and the buffers on each register's scan output
set ports [ports_by_height $::env(BASIS_PORTS)]
set chains {}
set moved {}
foreach bterm $ports {
  set chain [port_chain $bterm]
  lappend chain {*}[scan_buffers [lindex $chain 0] [expr {30.0 * $scale}]]
  dict set chains [$bterm getName] $chain
  lappend moved {*}$chain
}
set flops [lmap bterm $ports {lindex [dict get $chains [$bterm getName]] 0}]
puts "eco: [llength $ports] basis ports from [[lindex $ports 0] getName] to [[lindex $ports end] getName],\
  [llength $moved] cells behind them"

# Find the leaves of the registers' clock beside the east strip, and the
# room on each for registers, counting those that stay
set clocks {}
foreach flop $flops {
  set path [clock_path [[$flop findITerm CLK] getNet]]
  if {$path eq ""} {
    error "eco: [$flop getName] is not clocked through buffers from a port"
  }
  dict set clocks [lindex $path 0] 1
}
if {[dict size $clocks] != 1} {
  error "eco: the basis registers take [dict size $clocks] clocks"
}
set left [$core xMax]
foreach inst $moved {
  set left [expr {min($left, [[$inst getBBox] xMin])}]
}
set moving {}
foreach flop $flops {
  dict set moving [$flop getName] 1
}
# A leaf whose own sinks lie farther than twice the reach from it takes no
# register: its net is long already, and the load of the moved registers
# lands on its far pins. In run 48 a split buffer of the core's tree, whose
# two far registers stood 66 um north of it at 49 ps of clock slew at TT,
# took 16 basis registers, and those far pins rose to 72.6 ps (limit 60).
set leaves {}
set room {}
set span_limit [expr {2.0 * $reach * $scale}]
dict for {name entry} [clock_leaves [lindex [dict keys $clocks] 0]] {
  set driver [lindex $entry 0]
  lassign [inst_center $driver] x y
  if {$x < $left - round(15.0 * $scale)} continue
  set staying 0
  set span 0
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $driver || ![$iterm isInputSignal]} continue
    if {[dict exists $moving [$inst getName]]} continue
    incr staying [is_register_clock $iterm]
    lassign [inst_center $inst] sink_x sink_y
    set span [expr {max($span, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  if {$span > $span_limit} {
    puts [format "eco: leaf %s left out, its sinks reach %.1f um from it (at most %.1f)" \
      $name [microns $span] [microns $span_limit]]
    continue
  }
  dict set leaves $name $entry
  dict set room $name [expr {$::env(CLOCK_LEAF_FANOUT) - $staying}]
}
puts "eco: [dict size $leaves] clock leaves beside the east strip"

# Choose the pin span. It ends 2 um below the 45% line and starts as low as
# the clock tree allows: the tree is frozen, and registers farther from
# their leaf than the reach broke the clock-pin slew and the port skew in a
# trial that spread the pins down to the core's corner. Each candidate span
# shifts every register by its pin's move, and the registers must then share
# the leaves within the reach.
set old_y {}
foreach bterm $ports {
  dict set old_y [$bterm getName] [lindex [box_centre [$bterm getBBox]] 1]
}
set north [expr {0.45 * [microns [$die yMax]] - 2.0}]
set lowest [expr {[microns [$core yMin]] + 2.0}]
set count [llength $ports]
for {set south $lowest} {$south < $north} {set south [expr {$south + 0.5}]} {
  set planned {}
  set index 0
  foreach bterm $ports {
    set pin_y [expr {round(($south + $index * ($north - $south) / ($count - 1)) * $scale)}]
    set shift [expr {round(double($pin_y - [dict get $old_y [$bterm getName]]) / $row_height) * $row_height}]
    set flop [lindex [dict get $chains [$bterm getName]] 0]
    lappend planned [list $flop [expr {[lindex [inst_center $flop] 1] + $shift}]]
    incr index
  }
  if {![catch {share_leaves $planned $leaves $room} shared] && [lindex $shared 1] <= $reach} break
}
if {$south >= $north} {
  error "eco: no pin span keeps the registers within $reach um of a clock leaf"
}
puts [format "eco: basis pins from %.2f to %.2f um, registers within %.1f um of a leaf" $south $north [lindex $shared 1]]

# Take the tree's rule of double spacing off its root nets, keeping their
# wires: a new detailed-route session otherwise checks the routed roots
# against it beside the M2 rails and reroutes them across the die (the
# routed hold stage, run 20; this stage's own route began at 1,280 markers
# in run 13)
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "eco: non-default rule taken off $ndr_nets nets"

# Start incremental routing before any edit, so that the router sees every
# net that the edits touch
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# Move the basis pins, in the same order, to the chosen span of the east edge
place_edge_pins east M4 [lmap bterm $ports {$bterm getName}] $south $north

# Check the new places: on M4 tracks, in order, inside the southern 45%
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set last -1
foreach bterm $ports {
  lassign [box_centre [$bterm getBBox]] x y
  if {[lsearch -sorted -integer $tracks $y] < 0} {
    error "eco: [$bterm getName] at [microns $y] um is off the M4 tracks"
  }
  if {$y <= $last || [microns $y] > 0.45 * [microns [$die yMax]]} {
    error "eco: [$bterm getName] is out of order or above the 45% line"
  }
  set last $y
}

# Clear fill and decap from the east strip between the lowest new pin and
# the highest old register, keeping the list of their masters for the refill
set top [$core yMin]
foreach inst $moved {
  set top [expr {max($top, [[$inst getBBox] yMax])}]
}
set bottom [expr {round(($south - 5.0) * $scale)}]
set spacer_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set spacer_masters [[$inst getMaster] getName] 1
  }
}
set removed [remove_spacers [expr {$left - round(5.0 * $scale)}] $bottom [$core xMax] [expr {$top + round(5.0 * $scale)}]]
puts "eco: $removed fill and decap cells removed"

# Shift each register and its buffers by the move of its pin
foreach bterm $ports {
  set name [$bterm getName]
  set shift [expr {[lindex [box_centre [$bterm getBBox]] 1] - [dict get $old_y $name]}]
  set shift [expr {round(double($shift) / $row_height) * $row_height}]
  foreach inst [dict get $chains $name] {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $shift}]
  }
}

# Legalize the moved cells only
set saved [lock_others $moved]
detailed_placement
restore_status $saved
check_placement
check_port_registers $::env(SAMPLE_PORTS) $::env(BASIS_PORTS) $::env(PORT_REGISTER_REACH)

# Hang the registers on the leaves as placed. The tree's buffers stay where
# they are, and only leaf nets gain or lose sinks.
lassign [share_leaves [lmap flop $flops {list $flop [lindex [inst_center $flop] 1]}] $leaves $room] shared farthest
set rehung 0
set touched_clocks {}
set counts {}
foreach flop $flops {
  set pin [$flop findITerm CLK]
  set old [[$pin getNet] getName]
  set new [dict get $shared [$flop getName]]
  dict incr counts $new
  if {$new eq $old} continue
  $pin disconnect
  $pin connect [$block findNet $new]
  lappend touched_clocks $old $new
  incr rehung
  puts "eco: [$flop getName] moved from $old to $new"
}
puts [format "eco: %d registers hung on another leaf, each within %.1f um of its leaf: %s" $rehung $farthest $counts]

# Drive the scan enable of the moved registers from the unused spare
# buffers beside them, each taking an even share. The enable tree's old nets
# would otherwise run 30 um and more to every register, over the slew limit.
set spare_buffers [spare_cells BUF [expr {$left - round(10.0 * $scale)}] $bottom [$core xMax] [expr {round(($north + 5.0) * $scale)}]]
if {![llength $spare_buffers]} {
  error "eco: no spare buffer beside the moved registers"
}
set share [expr {([llength $flops] + [llength $spare_buffers] - 1) / [llength $spare_buffers] + 4}]
set groups [nearest_groups $flops $spare_buffers $share]
set touched_enables {}
set index 0
foreach buffer $spare_buffers {
  set loads [dict get $groups [$buffer getName]]
  if {![llength $loads]} continue
  set sources {}
  foreach flop $loads {
    dict incr sources [[[$flop findITerm SE] getNet] getName]
  }
  set source [lindex [lsort -stride 2 -index 1 -integer -decreasing $sources] 0]
  set output [odb::dbNet_create $block eco_scan_enable_$index]
  incr index
  set input [$buffer findITerm A]
  lappend touched_enables [[$input getNet] getName] {*}[dict keys $sources] [$output getName]
  # Release the spare, which is no spare once in service, so that odb lets
  # it be rewired and the closure stage may swap it
  $buffer setDoNotTouch 0
  $input disconnect
  $input connect [$block findNet $source]
  [$buffer findITerm Y] connect $output
  foreach flop $loads {
    set pin [$flop findITerm SE]
    $pin disconnect
    $pin connect $output
  }
  puts [format "eco: spare %s at %.1f um drives the scan enable of %d registers from %s" \
    [$buffer getName] [microns [lindex [inst_center $buffer] 1]] [llength $loads] $source]
}

# Destroy the wires of every touched net and route them again
set touched [concat $touched_clocks $touched_enables]
foreach inst $moved {
  lappend touched {*}[inst_nets $inst]
}
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental

# Route every signal net again along its guides. Detailed routing of the
# touched nets among the base's other wires did not converge on the new grid
# (run 24's base): 233 shorts and spacing markers in the east strip stayed
# from the router's fourth iteration to its 64th, and as many as 81 (from 6,023
# at the first iteration) when the strip's other signal nets were routed
# again too, with new guides or with their own. With the wires of every
# signal net destroyed after the incremental global route, the touched nets
# following their new guides and the others the base's, the route ended at
# 0 in five iterations (run 26). Clock nets keep their wires: the tree is
# frozen, and only the leaves that gained or lost registers are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets of the other signals routed again along the base's guides"

# Destroy the wires of the named nets and route them again
proc route_again {block names} {
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}

# A detailed route on a routed block can stop on a pin without an access
# point (DRT-1231) on a net that the ECO did not touch, as in run 24 on a
# scan enable pin: that net's wires are destroyed too and the route runs
# again, up to three times. The error names the pin only in the log.
set drc_report [file join [file dirname $::env(OUTPUT_DATABASE)] reports 5_3_eco_drc.rpt]
set access_retries 0
while {1} {
  if {![catch {detailed_route -verbose 1 -droute_end_iter 64 -output_drc $drc_report} message]} {
    set violations [detailed_route_num_drvs]
    puts "eco: $violations routing violations after detailed routing"
    break
  }
  set pin ""
  if {$message eq "DRT-1231" && $access_retries < 3} {
    flush stdout
    set handle [open $::env(ECO_LOG)]
    foreach {-> name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
      set pin $name
    }
    close $handle
  }
  if {$pin eq ""} {
    error "eco: detailed route failed: $message"
  }
  incr access_retries
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
  set inst NULL
  foreach candidate [list $inst_name [string map {\\ {}} $inst_name] [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} break
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name for the pin without an access point"
  }
  set net [[$inst findITerm $term_name] getNet]
  puts "eco: $pin has no access point; net [$net getName] routed again (attempt $access_retries)"
  route_again $block [list [$net getName]]
}

# Repair antennas, each round followed by a detailed route
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -verbose 1 -droute_end_iter 64
  set violations [detailed_route_num_drvs]
  puts "eco: $violations routing violations after antenna round $round"
}
if {[check_antennas]} {
  error "eco: antenna violations remain"
}
if {$violations > 0} {
  write_db [file rootname $::env(OUTPUT_DATABASE)]_failed.odb
  error "eco: $violations routing violations remain, listed in $drc_report"
}

# Fill the cleared rows with the base's own fill and decap masters
filler_placement [dict keys $spacer_masters]
global_connect
check_placement
write_db $::env(OUTPUT_DATABASE)

# Write the flow's constraints as read against the moved registers
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(SDC_OUTPUT)
