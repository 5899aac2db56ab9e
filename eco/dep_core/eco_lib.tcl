# I/O ECO procedures

source $::env(FLOW_LIB)/routed_edit.tcl

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the ports that match the patterns, south to north as the base
# places them on its edge
proc ports_by_height {patterns} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![matches_any [$bterm getName] $patterns]} continue
    lassign [box_centre [$bterm getBBox]] x y
    lappend keyed [list $y $bterm]
  }
  if {![llength $keyed]} {
    error "eco: no port matches $patterns"
  }
  lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}
}

# Return the cells from a port back to its register: the register first,
# then the buffers and inverters that lie between it and the pin
proc port_chain {bterm} {
  set cells {}
  set net [$bterm getNet]
  for {set step 0} {$step < 8} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "eco: [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [list $inst {*}$cells]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "eco: [$bterm getName] reaches $master [$inst getName] before its register"
    }
    set cells [linsert $cells 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  error "eco: [$bterm getName] reaches no register"
}

# Return the chain of cell names from a clock pin up to its port, or ""
# where the path passes a clock gate or no port is found
proc clock_path {net} {
  set path {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $path]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    lappend path [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc is_register_clock {iterm} {
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
    && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]}
}

# Return the leaf nets of a clock port: nets driven by a clock buffer with no
# gate above it, that reach at least one register, as a dict of net name to
# driver instance and register count
proc clock_leaves {clock} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      incr registers [is_register_clock $iterm]
    }
    if {!$registers} continue
    set path [clock_path $net]
    if {$path eq "" || [lindex $path 0] ne $clock} continue
    dict set leaves [$net getName] [list [$driver getInst] $registers]
  }
  return $leaves
}

# Return the names of the signal nets on an instance
proc inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Return the unused spare cells of a kind (a master prefix) inside a box:
# cells whose every input sits on a tie-low cell's net
proc spare_cells {kind left bottom right top} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${kind}* [[$inst getMaster] getName]]} continue
    lassign [inst_center $inst] x y
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
    set tied 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set driver [expr {[$iterm getNet] eq "NULL" ? "" : [net_driver [$iterm getNet]]}]
      if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 0
      }
    }
    if {$tied} {
      lappend found [list $y $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# Split the cells among the drivers, nearest pairs first, each driver taking
# at most the given number, and return a dict of driver name to cells
proc nearest_groups {cells drivers most} {
  set pairs {}
  foreach cell $cells {
    lassign [inst_center $cell] x y
    foreach driver $drivers {
      lassign [inst_center $driver] driver_x driver_y
      lappend pairs [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $cell $driver]
    }
  }
  set groups {}
  foreach driver $drivers {
    dict set groups [$driver getName] {}
  }
  set done {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance cell driver
    if {[dict exists $done [$cell getName]] || [llength [dict get $groups [$driver getName]]] >= $most} continue
    dict lappend groups [$driver getName] $cell
    dict set done [$cell getName] 1
  }
  if {[dict size $done] != [llength $cells]} {
    error "eco: the drivers have no room for [expr {[llength $cells] - [dict size $done]}] cells"
  }
  return $groups
}

# Share registers among leaves. Each register (a pair of instance and its
# height y) goes to the lowest leaf along the edge that has room and lies
# within the reach. The reach is the least at which every register finds a
# leaf, and then the room of every leaf is cut as far as that reach, 2 um
# longer, still allows, which evens out the leaves. Returns a dict of
# register name to leaf net name, and the reach (um).
proc share_leaves {flops leaves room} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set sorted_flops [lsort -integer -index 1 $flops]
  set sorted_leaves [lsort -integer -index 1 [lmap name [dict keys $leaves] {
    list $name [lindex [inst_center [lindex [dict get $leaves $name] 0]] 1]}]]
  set low 0.0
  set high 500.0
  if {[try_share $sorted_flops $sorted_leaves $room [expr {$high * $scale}]] eq ""} {
    error "eco: the leaves have no room for [llength $flops] registers"
  }
  while {$high - $low > 0.1} {
    set reach [expr {($low + $high) / 2}]
    if {[try_share $sorted_flops $sorted_leaves $room [expr {$reach * $scale}]] eq ""} {
      set low $reach
    } else {
      set high $reach
    }
  }
  set reach [expr {($high + 2.0) * $scale}]
  set most [tcl::mathfunc::max {*}[dict values $room]]
  set best [try_share $sorted_flops $sorted_leaves $room $reach]
  for {set cut 1} {$cut < $most} {incr cut} {
    set smaller [dict map {name count} $room {expr {$count - $cut}}]
    set result [try_share $sorted_flops $sorted_leaves $smaller $reach]
    if {$result eq ""} break
    set best $result
  }
  list $best [expr {$reach / $scale}]
}

proc try_share {flops leaves room reach} {
  set assigned {}
  foreach entry $flops {
    lassign $entry flop y
    set placed 0
    foreach leaf $leaves {
      lassign $leaf name leaf_y
      if {$leaf_y < $y - $reach} continue
      if {$leaf_y > $y + $reach} break
      if {[dict get $room $name] > 0} {
        dict incr room $name -1
        dict set assigned [$flop getName] $name
        set placed 1
        break
      }
    }
    if {!$placed} {
      return ""
    }
  }
  return $assigned
}

# Return the buffers that a register's scan output drives within a distance
# (dbu), such as hold buffers ahead of the next scan input
proc scan_buffers {flop distance} {
  set found {}
  lassign [inst_center $flop] x y
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [inst_center $inst] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) <= $distance} {
      lappend found $inst
    }
  }
  return $found
}
