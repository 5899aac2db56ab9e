# Routed clock and slew repair of the core

source $::env(FLOW_LIB)/scan.tcl
read_db $::env(INPUT_DATABASE)
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]
set target $::env(CLOCK_SLEW_TARGET)
set min_loads $::env(CLOCK_SPLIT_LOADS)

# Read the repairs that the measuring session chose
set slow_nets {}
set resizes {}
set handle [open $::env(REPAIRS)]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    clock {
      set net [$block findNet [lindex $fields 1]]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      lappend slow_nets [list $net $driver [lindex $fields 2]]
    }
    resize {
      lappend resizes [list [$block findInst [lindex $fields 1]] [lindex $fields 2]]
    }
    default {
      error "clock_wires: cannot read '$line' in $::env(REPAIRS)"
    }
  }
}
close $handle
if {![llength $slow_nets] && ![llength $resizes]} {
  write_db $::env(OUTPUT_DATABASE)
  puts "clock_wires: nothing to repair, wrote $::env(OUTPUT_DATABASE)"
  exit
}

# Split each slow net that drives many loads: its buffer keeps one group of
# loads and a copy of it, on the same input, takes each other group. Each
# buffer then stands at the middle of its own group, so no level is added
# and the sinks keep their depth in the tree.
remove_fillers
global_route -start_incremental
set touched {}
set new_cells {}
set copy_index 0
foreach item $slow_nets {
  lassign $item net driver worst
  lappend touched $net
  if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] < $min_loads} continue

  # Groups along the longer side of the loads' box
  set xs [lmap iterm $loads {lindex [inst_center [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [inst_center [$iterm getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set count [expr {$worst > 1.6 * $target && [llength $loads] >= 3 * $min_loads / 2 ? 3 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [inst_center [$a getInst]] $axis] - [lindex [inst_center [$b getInst]] $axis]}
  }} $axis] $loads]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set input_net [[$driver findITerm A] getNet]
  for {set group 0} {$group < $count} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} continue
    set x 0
    set y 0
    foreach iterm $members {
      lassign [inst_center [$iterm getInst]] member_x member_y
      incr x $member_x
      incr y $member_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    if {$group == 0} {
      set buffer $driver
      set output $net
    } else {
      set buffer [odb::dbInst_create $block [$driver getMaster] clock_split_$copy_index]
      set output [odb::dbNet_create $block clock_split_${copy_index}_out]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $output
      incr copy_index
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $output
      }
      lappend touched $output
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
  }
  lappend touched $input_net
  puts [format "clock_wires: %s split into %d groups of %d loads" [$net getName] $count $size]
}

# Give each data buffer with a slew miss its stronger drive
foreach resize $resizes {
  lassign $resize inst next
  set master [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $next]
  puts "clock_wires: [$inst getName] from $master to $next"
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}

# Legalize the moved, new and resized buffers alone
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the touched nets again. The platform's routing settings, read
# here, hold the level nets of the tree to M4 and above; the global router
# gives leaf nets (those that drive registers) the signal range whatever the
# clock range, so they may still use M2 and M3.
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "clock_wires: [llength [lsort -unique $touched]] nets routed again, $copy_index buffers added, [llength $resizes] resized"
detailed_route -verbose 0 -droute_end_iter 64
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "clock_wires: $violations routing violations after the ECO"
}
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(OUTPUT_DATABASE)
puts "clock_wires: wrote $::env(OUTPUT_DATABASE)"
