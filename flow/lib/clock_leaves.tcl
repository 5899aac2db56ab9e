# Routed clock-leaf ECO

# The tree builder's sink clusters can leave a register far from its leaf
# buffer, and the long leaf wire then breaks the 60 ps clock-pin slew at the
# typical corner. Each register farther than the reach from its leaf buffer is
# moved to the nearest leaf buffer of the same clock that has room (the same
# clock port or clock gate, through as many inverters modulo 2), and only the
# touched nets are routed again.
read_db $::env(INPUT_DATABASE)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set reach $::env(CLOCK_LEAF_REACH)
set fanout_limit $::env(CLOCK_LEAF_FANOUT)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]}
}

# The clock that a clock net carries: the net at the top of its chain of
# buffers and inverters (a clock port's net or a clock gate's output), and the
# number of inverters on the way, modulo 2. A register may move only to a
# leaf of the same clock, never to another gate's or to the inverted clock.
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} break
    if {[string match "INV*" $master]} { set inversions [expr {1 - $inversions}] }
    set input [$driver findITerm A]
    if {$input eq "NULL" || $input eq "" || [$input getNet] eq "NULL"} {
      error "clock_leaves: [$driver getName] has no net on its input"
    }
    set net [$input getNet]
  }
  list [$net getName] $inversions
}

# Find the leaf buffers: clock buffers whose net reaches registers
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[register_clock $iterm]} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks > 0 && [string match "BUF*" [[$driver getMaster] getName]]} {
    dict set leaves [$net getName] [list $driver [llength [$net getITerms]] [clock_root $net]]
  }
}
puts "clock_leaves: [dict size $leaves] leaf nets"
if {![dict size $leaves]} {
  error "clock_leaves: no leaf net found"
}

# Move each register beyond the reach to the nearest leaf with room
set touched {}
set moves 0
set far 0
dict for {name leaf} $leaves {
  lassign $leaf driver count root
  lassign [centre $driver] driver_x driver_y
  foreach iterm [[$block findNet $name] getITerms] {
    if {![register_clock $iterm]} continue
    lassign [centre [$iterm getInst]] x y
    set distance [expr {hypot($x - $driver_x, $y - $driver_y) / $scale}]
    if {$distance <= $reach} continue
    incr far
    set best ""
    set best_distance $distance
    dict for {other candidate} $leaves {
      lassign $candidate other_driver other_count other_root
      if {$other eq $name || $other_count >= $fanout_limit || $other_root ne $root} continue
      lassign [centre $other_driver] other_x other_y
      set other_distance [expr {hypot($x - $other_x, $y - $other_y) / $scale}]
      if {$other_distance < $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best eq "" || $best_distance > $reach} {
      puts [format "clock_leaves: %s stays %.1f um from its leaf, no leaf with room within %.1f um" \
        [[$iterm getInst] getName] $distance $reach]
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    dict set leaves $best [lreplace [dict get $leaves $best] 1 1 [expr {[lindex [dict get $leaves $best] 1] + 1}]]
    lappend touched $name $best
    incr moves
    puts [format "clock_leaves: %s moved from %s (%.1f um) to %s (%.1f um)" \
      [[$iterm getInst] getName] $name $distance $best $best_distance]
  }
}
puts "clock_leaves: $far registers beyond $reach um of their leaf, $moves moved"

# Route the touched nets again
if {$moves > 0} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -start_incremental
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -verbose 0 -droute_end_iter 64
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    error "clock_leaves: $violations routing violations after the ECO"
  }
}
write_db $::env(OUTPUT_DATABASE)
puts "clock_leaves: wrote $::env(OUTPUT_DATABASE)"
