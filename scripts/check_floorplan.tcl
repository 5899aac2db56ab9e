# Floorplan and scan check

# Holds a placed or routed database of one level, and the flow's settings for
# it, to the floorplan and scan targets of the plan. STAGE is global (after
# global placement), place (legalized) or final (routed). Run in openroad:
#   LEVEL=dep_slice DATABASE=build/dep_slice/3_3_place_gp.odb STAGE=global \
#     openroad -exit scripts/check_floorplan.tcl
# It prints every check as it goes and exits non-zero when one fails or when
# it cannot run.

# Targets of each level
set targets {
  dep_slice {
    utilization_pct 53.0
    utilization_tolerance 1.0
    halo_um 2.0
    top_layer M5
    supply_layers {M1 M2 M3 M4 M5}
    supply_pin_layer M5
    macros {
      *u_gain_low0.* R180
      *u_gain_low1.* MY
      *u_gain_high0.* MX
      *u_gain_high1.* R0
      *u_coef.* MY
    }
    pins {
      north {in_valid in_first in_bad in_data* ref_low* ref_high* run rst_n clk scan_en
        test_mode scan_in* scan_out* map_req map_we map_error_clear map_addr* map_wdata*
        map_ack map_error map_rdata* out_valid out_data*}
    }
    chains {clk 4}
    chain_length 1200
  }
  dep_core {
    halo_um 2.0
    top_layer M7
    supply_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    supply_pin_layer M9
    aspect {1.8 2.4}
    channel_um 10.0
    macros {
      *u_slice0 R0
      *u_slice1 R0
      *u_slice2 R0
      *u_slice3 R0
      *u_bad_low* MY
      *u_bad_high* R0
    }
    pins {
      west {sample0_valid sample0_data* sample1_valid sample1_data* sample2_valid
        sample2_data* sample3_valid sample3_data*}
      east {basis0_valid basis0_data* basis1_valid basis1_data* basis2_valid
        basis2_data* basis3_valid basis3_data*}
      north {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*
        clk rst_n scan_en test_mode scan_in* scan_out*}
    }
    basis_span {0.25 0.75}
    chains {clk 3 reg_clk 1}
    chain_length 1200
  }
}

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "check: pass  $message"
  } else {
    puts "check: FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::scale)}]
}

# Read the level's settings as the flow's config.mk files give them
proc read_settings {files} {
  set settings {}
  foreach path $files {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*([^$]*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
      }
    }
    close $handle
  }
  return $settings
}

foreach name {LEVEL DATABASE STAGE} {
  if {![info exists ::env($name)]} {
    puts "check: FAIL  $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
if {![dict exists $targets $level]} {
  puts "check: FAIL  no targets for $level"
  exit 2
}
set target [dict get $targets $level]
if {$::env(STAGE) ni {global place final}} {
  puts "check: FAIL  STAGE must be global, place or final"
  exit 2
}
set root [file dirname [file dirname [file normalize [info script]]]]
set settings [read_settings [list $root/flow/$level/config.mk $root/flow/outline.mk]]

puts "check: $level, $::env(STAGE) database $::env(DATABASE)"
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check: FAIL  $::env(DATABASE) holds no design"
  exit 2
}
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "check: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height [um [$core dx]] [um [$core dy]]]

# Sort the instances
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match *TAPCELL* [$master getName]]} {
    lappend taps $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
puts "check: [llength $macros] macros, [llength $cells] cells, [llength $taps] taps"

# Routing layers
puts "check: routing layers"
check [expr {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq [dict get $target top_layer]}] \
  "flow routes signals up to [dict get $target top_layer]"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set high_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$term getName]
      }
    }
  }
}
check [expr {![llength $high_pins]}] "no signal pin above [dict get $target top_layer] ([llength $high_pins] found)"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # Walk the wire's paths, since a routed wire is stored encoded
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$operation in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
check [expr {$high_wires == 0}] "no signal wire above [dict get $target top_layer] ($high_wires found)"

# Power grid layers and supply pins
puts "check: power grid"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check 0 "$net_name exists"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        dict set layers [$layer getName] 1
      }
    }
  }
  set layers [lsort [dict keys $layers]]
  set outside {}
  foreach layer $layers {
    if {$layer ni [dict get $target supply_layers]} {
      lappend outside $layer
    }
  }
  check [expr {[llength $layers] && ![llength $outside]}] "$net_name grid on [join $layers {, }] within [join [dict get $target supply_layers] {, }]"
  set pin_layers {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check [expr {[dict keys $pin_layers] eq [list [dict get $target supply_pin_layer]]}] \
    "$net_name supply pins on [dict get $target supply_pin_layer] (found [join [dict keys $pin_layers] {, }])"
}

# Macros: fixed, inside the core, apart, and turned as planned
puts "check: macros"
set expected [dict get $target macros]
dict for {pattern orientation} $expected {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    check 0 "one macro matches $pattern ([llength $found] found)"
    continue
  }
  set inst [lindex $found 0]
  check [expr {[$inst getOrient] eq $orientation}] "[$inst getName] is $orientation (found [$inst getOrient])"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed ([$inst getPlacementStatus])"
}
check [expr {[llength $macros] == [dict size $expected]}] "[dict size $expected] macros in all ([llength $macros] found)"
foreach inst $macros {
  set box [$inst getBBox]
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "[$inst getName] inside the core"
}

# Allow SRAMs no quarter turn, because every transistor on the die must keep
# the same gate direction
foreach inst $macros {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    check [expr {[$inst getOrient] in {R0 R180 MX MY}}] "[$inst getName] keeps its gate direction ([$inst getOrient])"
  }
}
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getId] > [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      incr overlaps
      puts "check: [$first getName] overlaps [$second getName]"
    }
  }
}
check [expr {$overlaps == 0}] "no two macros overlap"

# Keep-outs: no cell and no row within the halo of a macro
puts "check: keep-outs"
set halo [expr {round([dict get $target halo_um] * $scale)}]
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  check [expr {[dict exists $settings $name] && [dict get $settings $name] >= [dict get $target halo_um]}] \
    "flow keeps rows [dict get $target halo_um] um from macros ($name)"
}
set uncovered 0
set crossed 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    incr uncovered
    puts "check: no placement blockage covers the keep-out of [$inst getName]"
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
      incr crossed
    }
  }
}
check [expr {$uncovered == 0}] "a placement blockage covers each macro's keep-out ($uncovered uncovered)"
check [expr {$crossed == 0}] "no row enters a keep-out ($crossed rows)"

# Legal placements only: global placement may still overlap the blockages
set intruders 0
if {$::env(STAGE) ne "global"} {
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell [concat $cells $taps] {
      if {![$cell isPlaced]} continue
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
        incr intruders
        if {$intruders <= 5} {
          puts "check: [$cell getName] lies within the keep-out of [$inst getName]"
        }
      }
    }
  }
  check [expr {$intruders == 0}] "no cell within [dict get $target halo_um] um of a macro ($intruders found)"
}
set unplaced 0
foreach cell [concat $cells $taps] {
  if {![$cell isPlaced]} {
    incr unplaced
  }
}
check [expr {$unplaced == 0}] "every cell is placed ($unplaced unplaced)"

# Utilization of the slice: cells, taps and macros over the core. Before
# routing, the cells are grown by the flow's stated growth to routing.
if {[dict exists $target utilization_pct]} {
  puts "check: utilization"
  set cell_area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set tap_area 0.0
  foreach cell $taps {
    set master [$cell getMaster]
    set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$::env(STAGE) eq "final"} {
    set growth 1.0
  } elseif {[dict exists $settings ROUTE_GROWTH]} {
    set growth [dict get $settings ROUTE_GROWTH]
  } else {
    check 0 "flow states ROUTE_GROWTH for a database before routing"
    set growth 1.0
  }
  set utilization [expr {100.0 * ($cell_area * $growth + $tap_area + $macro_area) / $core_area}]
  puts [format "check: cells %.1f um2 (x %.3f), taps %.1f um2, macros %.1f um2, core %.1f um2" \
    $cell_area $growth $tap_area $macro_area $core_area]
  set goal [dict get $target utilization_pct]
  set tolerance [dict get $target utilization_tolerance]
  check [expr {abs($utilization - $goal) <= $tolerance}] \
    [format "utilization %.2f%% within %.1f of %.1f%%" $utilization $tolerance $goal]
}

# Outline and partitions of the core
if {[dict exists $target aspect]} {
  puts "check: outline and partitions"
  lassign [dict get $target aspect] low high
  set ratio [expr {$die_width / $die_height}]
  check [expr {$ratio >= $low && $ratio <= $high}] [format "outline ratio %.2f within %.1f to %.1f" $ratio $low $high]
  set slices {}
  foreach inst $macros {
    if {[regexp {u_slice(\d)$} [$inst getName] -> index]} {
      dict set slices $index $inst
    }
  }
  set previous ""
  foreach index [lsort -integer [dict keys $slices]] {
    set box [[dict get $slices $index] getBBox]
    check [expr {[$box yMin] == [$core yMin]}] "slice $index stands on the south edge of the core"
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      check [expr {$gap >= 0 && $gap <= [dict get $target channel_um]}] \
        [format "channel west of slice %d is %.2f um, at most %.1f" $index $gap [dict get $target channel_um]]
    }
    set previous $box
  }
  if {[llength [dict keys $slices]] == 4} {
    set east_strip [um [expr {[$core xMax] - [[[dict get $slices 3] getBBox] xMax]}]]
    check [expr {$east_strip > 0}] [format "east strip %.2f um wide" $east_strip]
    set strip_south [[[dict get $slices 0] getBBox] yMax]
    set north_strip [um [expr {[$core yMax] - $strip_south}]]
    check [expr {$north_strip > 0}] [format "north strip %.2f um tall" $north_strip]
  }
}

# Pins: each on its edge, in order
puts "check: pins"
proc pin_place {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_edge {term} {
  global die
  set box [[lindex [$term getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc bits {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}
set listed {}
dict for {edge patterns} [dict get $target pins] {
  set wrong 0
  set order {}
  foreach pattern $patterns {
    set names [bits $pattern]
    if {![llength $names]} {
      check 0 "port $pattern exists"
      continue
    }
    foreach name $names {
      set term [$block findBTerm $name]
      dict set listed $name 1
      if {![llength [$term getBPins]] || [[lindex [$term getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        incr wrong
        continue
      }
      if {[pin_edge $term] ne $edge} {
        incr wrong
        puts "check: $name is on the [pin_edge $term] edge"
        continue
      }
      lassign [pin_place $term] x y
      lappend order [expr {$edge in {north south} ? $x : $y}]
    }
  }
  check [expr {$wrong == 0}] "[llength $order] pins on the $edge edge ($wrong elsewhere)"
  set sorted 1
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[lindex $order $i] <= [lindex $order [expr {$i - 1}]]} {
      set sorted 0
    }
  }
  check $sorted "pins on the $edge edge in the planned order"
  if {$edge eq "east" && [dict exists $target basis_span] && [llength $order]} {
    lassign [dict get $target basis_span] low high
    set first [expr {[um [tcl::mathfunc::min {*}$order]] / $die_height}]
    set last [expr {[um [tcl::mathfunc::max {*}$order]] / $die_height}]
    check [expr {$first >= $low && $last <= $high}] \
      [format "basis pins span %.2f to %.2f of the east edge, within %.2f to %.2f" $first $last $low $high]
  }
  if {$edge eq "west" && [info exists strip_south] && [llength $order]} {
    check [expr {[tcl::mathfunc::min {*}$order] >= $strip_south}] "sample pins level with the north strip"
  }
}
set unlisted 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$term getName]]} {
    incr unlisted
    puts "check: [$term getName] has no planned place"
  }
}
check [expr {$unlisted == 0}] "every signal port has a planned edge"

# Scan: trace clock pins and scan enables back to their ports
puts "check: scan"
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach term [$net getBTerms] {
    return $term
  }
  return ""
}
# Return the port that drives a pin through buffers, inverters and clock gates.
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set from [driver $net]
    if {$from eq ""} { return "" }
    if {[string match *dbBTerm* $from]} { return [$from getName] }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set scan_flops {}
set plain_flops {}
set domains {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $cell
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    lappend plain_flops $cell
  }
}
set keep [expr {[dict exists $settings SCAN_KEEP] ? [dict get $settings SCAN_KEEP] : ""}]
set stray {}
foreach cell $plain_flops {
  set kept 0
  foreach pattern $keep {
    if {[string match $pattern [$cell getName]]} { set kept 1 }
  }
  if {!$kept && ![string match DFFASRHQN* [[$cell getMaster] getName]]} {
    lappend stray [$cell getName]
  }
}
check [expr {![llength $stray]}] "every flop but the synchronizer stages is a scan flop ([llength $stray] others)"
foreach name [lrange $stray 0 4] {
  puts "check: $name is not a scan flop"
}
set unenabled 0
foreach cell $scan_flops {
  if {[source_port [$cell findITerm SE]] ne "scan_en"} {
    incr unenabled
  }
  set clock [source_port [$cell findITerm CLK]]
  dict incr domains $clock
}
check [expr {$unenabled == 0}] "every scan flop's SE comes from scan_en ($unenabled others)"
set gates_off 0
foreach cell $cells {
  if {[string match ICG* [[$cell getMaster] getName]] && [source_port [$cell findITerm SE]] ne "scan_en"} {
    incr gates_off
  }
}
check [expr {$gates_off == 0}] "every clock gate's SE comes from scan_en ($gates_off others)"

# Chains: find the driver of every scan input back through buffers, then
# walk each chain from its scan_in port. Tracing backward is unambiguous,
# because a flop's output also feeds its function.
# Before the chains are stitched no port reaches a scan input, and the flops
# of each domain must then fit the domain's chains.
set chains [dict get $target chains]
set length [dict get $target chain_length]
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set from [driver $net]
    if {$from eq ""} { return "" }
    if {[string match *dbBTerm* $from]} { return [$from getName] }
    set inst [$from getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}
set successor {}
foreach cell $scan_flops {
  set source [scan_source [$cell findITerm SI]]
  if {$source ne "" && $source ne [$cell getName]} {
    dict set successor $source $cell
  }
}
set found {}
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} continue
  set count 0
  set clocks {}
  set current [$term getName]
  while {[dict exists $successor $current] && $count <= [llength $scan_flops]} {
    set inst [dict get $successor $current]
    incr count
    dict set clocks [source_port [$inst findITerm CLK]] 1
    set current [$inst getName]
  }
  if {$count == 0} continue
  set clock [join [dict keys $clocks] ,]
  dict lappend found $clock $count
  check [expr {[dict size $clocks] == 1 && $count <= $length}] \
    "chain from [$term getName]: $count flops on $clock, at most $length in one domain"
}
if {![dict size $found]} {
  puts "check: no scan input reaches a chain yet; checking that each domain fits its chains"
  dict for {clock count} $chains {
    set flops [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : 0}]
    check [expr {$flops <= $count * $length}] "$flops scan flops on $clock fit $count chains of $length"
  }
  set others 0
  dict for {clock flops} $domains {
    if {![dict exists $chains $clock]} {
      incr others $flops
      puts "check: $flops scan flops on '$clock', which has no chain"
    }
  }
  check [expr {$others == 0}] "every scan flop is clocked from a port with chains"
} else {
  dict for {clock count} $chains {
    set have [expr {[dict exists $found $clock] ? [llength [dict get $found $clock]] : 0}]
    check [expr {$have == $count}] "$have chains on $clock, planned $count"
  }
}

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"
exit 0
