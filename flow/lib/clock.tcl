# Macro clock pins

# Take the named clock pin of every macro off its net before the tree is
# built, so that the tree builder does not give the macros a tree of their
# own. Returns {instance net} pairs for attach_macro_clocks.
proc detach_macro_clocks {pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend detached [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
    puts "clock: [$inst getName]/$pin_name taken off the tree"
  }
  return $detached
}

# Latest arrival (s) of a rising edge at a pin over all corners
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# Clock pins of the registers, without macros and clock gates
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || [$master isBlock] || [regexp {^ICG} $cell]} continue
    lappend pins $pin
  }
  return $pins
}

# Mean latest arrival (s) at the clock pins of the registers
proc register_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [register_clock_pins] {
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock: no register clock pin has an arrival"
  }
  expr {$total / $count}
}

# Nets of the ungated clock tree below a root net, each with one of its
# buffer inputs, where its arrival is measured
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set probe ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set probe [$inst getName]/[[$iterm getMTerm] getName]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend queue [$output getNet]
      }
    }
    if {$probe ne ""} {
      lappend found [list $net $probe]
    }
  }
  return $found
}

# Place a cell just outside the macro edge that holds the given pin.
proc place_beside_pin {cell iterm distance} {
  set box [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$macro xMin]} {
    set x [expr {[$macro xMin] - $distance}]
  } elseif {[$box xMax] >= [$macro xMax]} {
    set x [expr {[$macro xMax] + $distance}]
  } elseif {[$box yMin] <= [$macro yMin]} {
    set y [expr {[$macro yMin] - $distance}]
  } else {
    set y [expr {[$macro yMax] + $distance}]
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Hang each detached macro clock pin on the tree below its old net, through
# a buffer of its own beside the pin, from the tree net whose arrival puts
# the pin lead seconds ahead of the registers' mean.
proc attach_macro_clocks {detached pin_name lead buffer_master {rounds 4}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "clock: no master $buffer_master"
  }
  set scale [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set target [expr {[register_mean_arrival] - $lead}]
  puts [format "clock: registers' mean arrival %.1f ps, macro target %.1f ps" \
    [expr {1e12 * ($target + $lead)}] [expr {1e12 * $target}]]

  # Give each macro pin a buffer on its first tree net
  set hangs {}
  foreach pair $detached {
    lassign $pair inst_name net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
      error "clock: net $net_name of $inst_name is gone"
    }
    set candidates {}
    foreach item [tree_nets $root] {
      lassign $item net probe
      lappend candidates [list [pin_arrival [get_pins $probe]] $net]
    }
    if {![llength $candidates]} {
      error "clock: no buffered tree below $net_name"
    }
    set iterm [$inst findITerm $pin_name]
    set buffer [odb::dbInst_create $block $master ${inst_name}_clock_buffer]
    regsub -all {[^A-Za-z0-9_]} $inst_name _ plain
    set leaf [odb::dbNet_create $block ${plain}_clock]
    $leaf setSigType CLOCK
    place_beside_pin $buffer $iterm [expr {round(3.0 * $scale)}]
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} { set buffer_input $pin }
      if {[$pin isOutputSignal]} { $pin connect $leaf }
    }
    $iterm connect $leaf
    $buffer_input connect [lindex [lindex $candidates 0] 1]
    lappend hangs [list $inst $buffer_input $candidates]
  }

  # Move each buffer's input to the tree net that best meets the target,
  # predicted from the buffer's delay on its present net, and keep the best
  # net that was measured
  set tried {}
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set moves {}
    foreach hang $hangs {
      lassign $hang inst buffer_input candidates
      set name [$inst getName]
      set here [pin_arrival [get_pins $name/$pin_name]]
      set net [$buffer_input getNet]
      dict set tried $name $net [expr {abs($here - $target)}]
      if {$round == $rounds} {
        set best ""
        dict for {candidate_net error} [dict get $tried $name] {
          if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $candidate_net]
          }
        }
        lappend moves [list $buffer_input [lindex $best 1]]
        continue
      }
      set source [lindex [lsearch -exact -inline -index 1 $candidates $net] 0]
      set offset [expr {$here - $source}]
      set best ""
      foreach candidate $candidates {
        lassign $candidate arrival candidate_net
        if {[dict exists $tried $name $candidate_net]} continue
        set error [expr {abs($arrival + $offset - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $candidate_net]
        }
      }
      if {$best ne ""} {
        lappend moves [list $buffer_input [lindex $best 1]]
      }
    }
    foreach move $moves {
      lassign $move buffer_input net
      $buffer_input disconnect
      $buffer_input connect $net
    }
  }

  estimate_parasitics -placement
  foreach hang $hangs {
    lassign $hang inst buffer_input
    set arrival [pin_arrival [get_pins [$inst getName]/$pin_name]]
    puts [format "clock: %s/%s at %.1f ps, %.1f ps ahead of the registers, from %s" \
      [$inst getName] $pin_name [expr {1e12 * $arrival}] \
      [expr {1e12 * ($target + $lead - $arrival)}] [[$buffer_input getNet] getName]]
  }
}

# Input pin of a cell on the clock tree, "" for other cells
proc tree_input {inst} {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Mean lateness (s) of each leaf buffer's registers against the registers'
# mean, as a dict from the leaf buffer's name
proc leaf_lateness {} {
  estimate_parasitics -placement
  set mean [register_mean_arrival]
  set register_pins {}
  foreach pin [register_clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }
  set lateness {}
  foreach inst [[ord::get_db_block] getInsts] {
    set input [tree_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set arrivals {}
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {$pin eq "" || ![dict exists $register_pins [get_full_name $pin]]} continue
      set arrival [pin_arrival $pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} continue
    dict set lateness [$inst getName] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  }
  return $lateness
}

# Centre (dbu) of the given instances
proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Place a cell with its centre at a point (the next legalization moves it
# onto a site)
proc place_centred {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Move a cell's centre out of every macro's box grown by clearance (dbu), to
# the nearest point outside it. The rows next to an SRAM's halo have a rail
# with no via stack to the straps over the halo's width, so a strong cell
# there sees the drop of a long rail: a branch buffer on the first row above
# the coefficient SRAM read 1.48% on VSS against the slice's 0.6% (run 42).
proc keep_clear_of_macros {inst clearance} {
  set macros {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[[$other getMaster] isBlock]} {
      lappend macros [$other getBBox]
    }
  }
  lassign [centre_of [list $inst]] x y
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $macros {
      set left [expr {[$box xMin] - $clearance}]
      set right [expr {[$box xMax] + $clearance}]
      set bottom [expr {[$box yMin] - $clearance}]
      set top [expr {[$box yMax] + $clearance}]
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
      set exits [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
      set moved 1
    }
    if {!$moved} break
  }
  place_centred $inst [list $x $y]
}

# Two halves of a set of leaf buffers, across the longer side of their extent
proc halves {leaves} {
  set points [lmap leaf $leaves {centre_of [list $leaf]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order {}
  foreach leaf $leaves point $points {
    lappend order [list $leaf [lindex $point $axis]]
  }
  set order [lsort -integer -index 1 $order]
  set half [expr {[llength $order] / 2}]
  list [lmap pair [lrange $order 0 [expr {$half - 1}]] {lindex $pair 0}] \
    [lmap pair [lrange $order $half end] {lindex $pair 0}]
}

# Split the branch nets of the tree whose leaf buffers are clocked late.
# The tree builder puts each branch buffer in the middle of its region, so
# where the registers crowd at one end of a region a branch drives many
# leaves over long wires and its leaves are late. A branch with a leaf more
# than tolerance seconds after the registers' mean and with more than
# min_leaves leaves is cut in two halves across the longer side of its
# leaves: the branch buffer moves to the centre of the first half, and a
# copy of it on the same input net, at the centre of the second half,
# drives the second; each stays clearance um clear of the macros. A split
# is kept only if it brings the branch's latest leaf nearer the mean
# without putting its earliest further before the mean than the latest was
# after it. Moving leaves up the tree instead loads the
# upper nets, whose other branches then come late (run 39).
proc split_late_branches {tolerance min_leaves clearance {rounds 2}} {
  set block [ord::get_db_block]
  set clearance [expr {round($clearance * [$block getDbUnitsPerMicron])}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set lateness [leaf_lateness]
    set branches {}
    dict for {name late} $lateness {
      set inst [$block findInst $name]
      dict lappend branches [[[tree_input $inst] getNet] getName] $inst
    }
    set splits {}
    dict for {net_name leaves} $branches {
      set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {dict get $lateness [$leaf getName]}]]
      if {$latest <= $tolerance || [llength $leaves] <= $min_leaves} continue
      set net [$block findNet $net_name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [tree_input $driver] eq ""} continue

      # The late leaves go to the copy, and the others stay on the branch
      # buffer, which stays in place. If every leaf is late, the branch is
      # cut in halves across the longer side of the leaves' extent.
      set first {}
      set late_leaves {}
      foreach leaf $leaves {
        if {[dict get $lateness [$leaf getName]] > $tolerance / 2} {
          lappend late_leaves $leaf
        } else {
          lappend first $leaf
        }
      }
      if {[llength $first]} {
        set second $late_leaves
        set copy_place [centre_of $second]
        set driver_place ""
      } else {
        lassign [halves $leaves] first second
        set copy_place [centre_of $second]
        set driver_place [centre_of $first]
      }

      set old_place [$driver getLocation]
      set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
      set copy_net [odb::dbNet_create $block ${net_name}_split]
      $copy_net setSigType CLOCK
      [tree_input $copy] connect [[tree_input $driver] getNet]
      [$copy findITerm Y] connect $copy_net
      if {$driver_place ne ""} {
        place_centred $driver $driver_place
        keep_clear_of_macros $driver $clearance
      }
      place_centred $copy $copy_place
      keep_clear_of_macros $copy $clearance
      foreach leaf $second {
        set input [tree_input $leaf]
        $input disconnect
        $input connect $copy_net
      }
      lappend splits [list $driver $old_place $leaves $latest $copy $copy_net $second $net]
    }
    if {![llength $splits]} break

    set lateness [leaf_lateness]
    set kept 0
    foreach split $splits {
      lassign $split driver old_place leaves latest copy copy_net second net
      set values [lmap leaf $leaves {dict get $lateness [$leaf getName]}]
      set now [tcl::mathfunc::max {*}$values]
      set earliest [tcl::mathfunc::min {*}$values]
      if {$now < $latest && $earliest > -$latest} {
        incr kept
        puts [format "clock: round %d, %s split, its %d leaves %.1f to %.1f ps from the mean instead of at most %.1f" \
          $round [$driver getName] [llength $leaves] [expr {1e12 * $earliest}] [expr {1e12 * $now}] [expr {1e12 * $latest}]]
        continue
      }
      puts [format "clock: round %d, %s split undone, its latest leaf %.1f ps from the mean instead of %.1f" \
        $round [$driver getName] [expr {1e12 * $now}] [expr {1e12 * $latest}]]
      lassign $old_place x y
      $driver setLocation $x $y
      foreach leaf $second {
        set input [tree_input $leaf]
        $input disconnect
        $input connect $net
      }
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $copy_net
    }
    puts "clock: round $round, [llength $splits] late branches, $kept split"
  }
  set values [dict values [leaf_lateness]]
  puts [format "clock: leaves %.1f to %.1f ps from the registers' mean" \
    [expr {1e12 * [tcl::mathfunc::min {*}$values]}] [expr {1e12 * [tcl::mathfunc::max {*}$values]}]]
}
