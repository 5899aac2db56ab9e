# Clock edges at the top, the slices and the SRAMs

# Insertion delay (s) of a block's clock pin in its Liberty view: the mean of
# the rising and falling values of the given timing type
# (max_clock_tree_path, as the tree builder takes it, or min_clock_tree_path)
proc liberty_insertion {liberty pin {type max_clock_tree_path}} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
    error "clock: no time unit in $liberty"
  }
  set scale [expr {$unit eq "ps" ? 1e-12 : 1e-9}]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock: no pin $pin in $liberty"
  }
  set section [string range $text $start [expr {$start + 2000}]]
  set pattern [string map [list TYPE $type] {TYPE;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\);}]
  if {![regexp $pattern $section -> rise fall]} {
    error "clock: no $type on $pin in $liberty"
  }
  expr {($rise + $fall) / 2.0 * $scale}
}

# Mean insertion delay (s) of a block's registers, taken as the middle of the
# earliest and latest clock tree paths of its Liberty view
proc block_insertion {liberty pin} {
  expr {([liberty_insertion $liberty $pin min_clock_tree_path] + [liberty_insertion $liberty $pin max_clock_tree_path]) / 2.0}
}

# Latest arrivals (s) over the loaded corners at the clock pins of the
# registers that the clock reaches, clock gates and blocks left out
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(ICG|dep_slice|fakeram)} [get_property [$pin instance] ref_name]]} continue
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "clock: no register of $clock has an arrival"
  }
  return $arrivals
}

# Mean arrival (s) of the registers on ::tree_clock. This replaces the
# library's version for attach_macro_clocks, which looks the registers up by
# their database names and so skips every register with an index in its
# name, most of the top's.
proc register_mean_arrival {} {
  set arrivals [register_arrivals $::tree_clock]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Report the arrivals (ps, latest over the loaded corners) at the clock pins
# of the top's registers and, for the core clock, at the port registers, the
# slices and the SRAMs. A slice's flops see the edge its insertion delay
# after its pin.
proc report_clock_edges {clock {insertion ""}} {
  set block [ord::get_db_block]
  set values [lmap arrival [register_arrivals $clock] {expr {1e12 * $arrival}}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock: %s, %d registers, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
    $clock [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]

  if {$insertion eq ""} {
    return $mean
  }

  # Port registers on the west and east edges
  foreach {side patterns forward} [list west $::env(SAMPLE_PORTS) 1 east $::env(BASIS_PORTS) 0] {
    set group {}
    foreach term [$block getBTerms] {
      if {![matches_any [$term getName] $patterns] || [$term getNet] eq "NULL"} continue
      foreach flop [port_flops [$term getNet] $forward] {
        set arrival [pin_arrival [get_pins [$flop getName]/CLK]]
        if {$arrival ne ""} {
          lappend group [expr {1e12 * $arrival}]
        }
      }
    }
    if {![llength $group]} {
      error "clock: no $side port register on $clock"
    }
    puts [format "clock: %s port registers, %d, mean %.1f ps, %.1f to %.1f ps" $side [llength $group] \
      [expr {[tcl::mathop::+ {*}$group] / [llength $group]}] \
      [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group]]
  }

  # Slices and SRAMs
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} continue
    set arrival [pin_arrival [get_pins [$inst getName]/clk]]
    if {$arrival eq ""} {
      error "clock: [$inst getName]/clk has no arrival"
    }
    set arrival [expr {1e12 * $arrival}]
    if {[[$inst getMaster] getName] eq "dep_slice"} {
      set flops [expr {$arrival + 1e12 * $insertion}]
      puts [format "clock: %s/clk at %.1f ps, its flops at %.1f ps, %+.1f ps from the top's mean" \
        [$inst getName] $arrival $flops [expr {$flops - $mean}]]
    } else {
      puts [format "clock: %s/clk at %.1f ps, %.1f ps ahead of the top's mean" \
        [$inst getName] $arrival [expr {$mean - $arrival}]]
    }
  }
  return $mean
}

# Delay clock pins that see the edge earlier than target - tolerance (s),
# counting offset (s) of insertion delay beyond each pin: each round puts a
# buffer in front of the early pins on each leaf net where they are early
# on average. Returns the number of buffers.
set ::balance_count 0
proc balance_clock_pins {pins offset target tolerance buffer_cell {rounds 4}} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves {}
    foreach pin $pins {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $pin [pin_arrival $pin]]
    }
    set added 0
    dict for {net members} $leaves {
      set arrivals [lmap member $members {expr {[lindex $member 1] + $offset}}]
      if {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] >= $target - $tolerance} continue
      set x 0
      set y 0
      foreach member $members {
        set box [[sta::sta_to_db_pin [lindex $member 0]] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set count [llength $members]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] \
        -load_pins [lmap member $members {lindex $member 0}] \
        -location [list [expr {$x / $count / double($scale)}] [expr {$y / $count / double($scale)}]] \
        -buffer_name balance_clock_buffer_$::balance_count -net_name balance_clock_$::balance_count
      incr ::balance_count
      incr inserted
      incr added
    }
    if {!$added} break
  }
  estimate_parasitics -placement
  return $inserted
}

# Put a buffer right at a clock port, ahead of every load of its net, so
# that the port's driver sees one short wire. Returns the buffer's output net.
proc add_root_buffer {port buffer_cell} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set term [$block findBTerm $port]
  set net [$term getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set box [$term getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $scale)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $scale)}]
  set buffer [clock_buffer ${port}_root_buffer $buffer_cell $x $y $net]
  set root [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  puts "clock: root buffer at $port ahead of [llength $loads] loads"
  return $root
}

# Clock pins of the registers behind a clock gate, through the buffers of
# its own tree
proc gate_registers {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

# Mean latest arrival (s) at the given pins, "" where none has one
proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Create a buffer at x y (dbu) between input_net and a new clock net, and
# return it
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

# Move each group of loads of a clock net behind a buffer of its own at the
# group's middle. Groups is a dict of name and load pins (odb). Returns
# {buffer loads} pairs.
proc split_clock_net {net groups buffer_cell prefix} {
  set result {}
  dict for {name loads} $groups {
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [inst_center [$iterm getInst]] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $loads]
    set buffer [clock_buffer ${prefix}_$name $buffer_cell [expr {$x / $count}] [expr {$y / $count}] $net]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    lappend result [list $buffer $loads]
  }
  return $result
}

# Group register clock pins (odb) by region: the north strip above each
# slice (with half of each channel), each channel between slices, the strips
# west and east of the row of slices
proc register_regions {iterms} {
  set boxes [lsort -integer -index 0 [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dep_slice"} continue
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$box yMax]
  }]]
  set top [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set groups {}
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] x y
    set index 0
    while {$index < [llength $boxes] - 1 && $x > ([lindex $boxes $index 1] + [lindex $boxes [expr {$index + 1}] 0]) / 2} {
      incr index
    }
    lassign [lindex $boxes $index] west east
    if {$y >= $top} {
      set name north$index
    } elseif {$x < $west} {
      set name [expr {$index == 0 ? "west" : "channel[expr {$index - 1}]"}]
    } elseif {$x > $east} {
      set name [expr {$index == [llength $boxes] - 1 ? "east" : "channel$index"}]
    } else {
      set name over$index
    }
    dict lappend groups $name $iterm
  }
  return $groups
}

# Move each clock gate to the middle of the box of its output net's load
# pins. The tree builder moves every clock gate there (its clock gater
# move), after the gates have been clustered by their placed positions: on
# run 27's placement it took the three reference gates of one cluster from
# x = 167 to 197 um out to x = 43, 160 and 273 um, and that cluster's
# registers spread over 38 ps (run 30) and 74 ps (run 31). Moving them first
# lets the clusters and their buffers see where the gates will stand.
# Returns the number of gates moved.
proc center_clock_gates {net} {
  set moved 0
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^ICG} [[$gate getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [iterm_center $load] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set box [$gate getBBox]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$box getDX]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$box getDY]) / 2}]
    $gate setLocation $x $y
    incr moved
  }
  return $moved
}

# Split the clock gates off a clock net into clusters of gates with about
# the same number of registers (a factor of 1.5 at most), no wider than span
# (um) and no more than size gates, behind one buffer at the middle of all
# gates. Returns {cluster_buffer gate_pins} pairs.
proc cluster_clock_gates {net buffer_cell span size} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^ICG} [[$inst getMaster] getName]]} continue
    lappend gates [list $iterm [llength [gate_registers $inst]] [lindex [inst_center $inst] 0]]
  }
  if {![llength $gates]} {
    return {}
  }

  # Group by register count, then along x
  set clusters {}
  foreach gate [lsort -integer -index 2 [lsort -integer -index 1 $gates]] {
    lassign $gate iterm count x
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      set members [lindex $clusters $index]
      set counts [lmap member $members {lindex $member 1}]
      set xs [lmap member $members {lindex $member 2}]
      if {max($count, [tcl::mathfunc::max {*}$counts]) > 1.5 * min($count, [tcl::mathfunc::min {*}$counts])} continue
      if {max($x, [tcl::mathfunc::max {*}$xs]) - min($x, [tcl::mathfunc::min {*}$xs]) > $span * $scale} continue
      if {[llength $members] >= $size} continue
      lset clusters $index [linsert $members end $gate]
      set placed 1
      break
    }
    if {!$placed} {
      lappend clusters [list $gate]
    }
  }

  set root [lindex [split_clock_net $net [dict create root [lmap gate $gates {lindex $gate 0}]] $buffer_cell clock_gate] 0 0]
  set groups {}
  set index 0
  foreach members $clusters {
    dict set groups $index [lmap gate $members {lindex $gate 0}]
    puts "clock: gate cluster $index, [llength $members] gates of [join [lsort -unique -integer [lmap gate $members {lindex $gate 1}]] /] registers"
    incr index
  }
  return [split_clock_net [[$root findITerm Y] getNet] $groups $buffer_cell clock_gate_cluster]
}

# Move each buffer that drives only register clock pins, and the tree
# builder's dummy loads (clkload*), to the middle of its registers where it
# stands further than distance (um) from them, with its dummy loads beside
# it. The tree builder leaves some leaf buffers at their branch point, up to
# 75 um from their registers, and the leaf wire then gives up to 100 ps of
# slew. A leaf net with a dummy load used to be left where it stood, and
# those nets held every register clock pin over 60 ps at TT at the global
# route of run 27.
proc pull_leaf_buffers {distance} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set moved 0
  set dummies 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set x 0
    set y 0
    set count 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[string match clkload* [$sink getName]]} {
        lappend loads $sink
        continue
      }
      if {![regexp {^(DFF|SDF)} [[$sink getMaster] getName]]} {
        set count 0
        break
      }
      lassign [inst_center $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      incr count
    }
    if {!$count} continue
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    lassign [inst_center $inst] here_x here_y
    if {abs($x - $here_x) + abs($y - $here_y) <= $distance * $scale} continue
    $inst setLocation $x $y
    foreach load $loads {
      $load setLocation $x $y
      incr dummies
    }
    incr moved
  }
  puts "clock: $moved leaf buffers moved to their registers, with $dummies dummy loads"
}

# Move the tree builder's first buffer of each tree (clkbuf_0_*) to the
# middle of its loads, with its dummy loads, where the way from its driver
# through it to its loads is more than distance (um) longer than the
# straight way. The tree builder placed these buffers off their trees: on
# run 27's placement 55 of them made such a detour, up to 93 um (the first
# buffer under a reference gate at x = 238 um, the gate and the buffer's
# four loads at x = 276 to 284 um, which gave those loads 70 ps at TT at
# global route).
proc pull_tree_roots {distance} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_0_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set net [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $net eq "NULL"} continue
    set source ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set source [inst_center [$iterm getInst]] }
    }
    if {$source eq ""} continue
    set x 0
    set y 0
    set count 0
    set dummies {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[string match clkload* [$sink getName]]} {
        lappend dummies $sink
        continue
      }
      lassign [inst_center $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      incr count
    }
    if {!$count} continue
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    lassign $source source_x source_y
    lassign [inst_center $inst] here_x here_y
    set detour [expr {abs($here_x - $source_x) + abs($here_y - $source_y) + abs($x - $here_x) + abs($y - $here_y) \
      - abs($x - $source_x) - abs($y - $source_y)}]
    if {$detour <= $distance * $scale} continue
    $inst setLocation $x $y
    foreach dummy $dummies {
      $dummy setLocation $x $y
    }
    incr moved
  }
  puts "clock: $moved first buffers of the tree builder's trees moved to their loads"
}

# Centre (dbu) of a pin's shapes
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Repeat the long wires of the clock's distribution: the clock nets driven
# by a buffer that the tree builder did not make (root, region, gate-cluster
# and delay buffers, and the repeaters of repair_clock_nets). Wherever a
# load pin is further than length (um, Manhattan) from its driver's pin, a
# chain of buffers in equal legs leads from the driver to that load and the
# loads within a quarter of length of it. repair_clock_nets repeats only
# wires that it estimates over CLOCK_WIRE_LENGTH and leaves weak repeaters
# in the crowded rows: on run 30's routed core, every such wire of at most
# 50 um met 60 ps at TT, while a BUFx16f with a load 101 um away (routed
# 102 um) gave 77 ps, and a BUFx6f with two loads 49 and 56 um away (routed
# 85 um) gave 66 ps. Returns the number of buffers added.
set ::clock_repeat_count 0
proc repeat_clock_wires {length buffer_cell} {
  set block [ord::get_db_block]
  set limit [expr {$length * [$block getDbUnitsPerMicron]}]
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  set added 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [concat $iterm [iterm_center $iterm]]
      }
    }
    if {$driver eq "" || [string match clkbuf_* [[$driver getInst] getName]] || \
        ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lassign [iterm_center $driver] x0 y0
    set far ""
    set farthest $limit
    foreach load $loads {
      lassign $load iterm x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $farthest} {
        set far $load
        set farthest $distance
      }
    }
    if {$far eq ""} continue
    lassign $far - fx fy
    set group {}
    set x1 0
    set y1 0
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $fx) + abs($y - $fy) <= $limit / 4} {
        lappend group $iterm
        incr x1 $x
        incr y1 $y
      }
    }
    set x1 [expr {$x1 / [llength $group]}]
    set y1 [expr {$y1 / [llength $group]}]
    set legs [expr {max(2, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($limit))))}]
    set input $net
    for {set leg 1} {$leg < $legs} {incr leg} {
      set buffer [clock_buffer clock_repeater_$::clock_repeat_count $buffer_cell \
        [expr {$x0 + ($x1 - $x0) * $leg / $legs}] [expr {$y0 + ($y1 - $y0) * $leg / $legs}] $input]
      incr ::clock_repeat_count
      incr added
      set input [[$buffer findITerm Y] getNet]
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $input
    }
    puts [format "clock: %s to %s, %.1f um, %d loads behind %d repeaters" [[$driver getInst] getName] \
      [[[lindex $far 0] getInst] getName] [expr {$farthest / double([$block getDbUnitsPerMicron])}] \
      [llength $group] [expr {$legs - 1}]]
    lappend queue $net $input
  }
  return $added
}

# Put a buffer ahead of a cell's input and return the buffer
set ::clock_delay_count 0
proc delay_ahead {inst buffer_cell} {
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  set buffer [clock_buffer clock_delay_$::clock_delay_count $buffer_cell $x $y [$input getNet]]
  incr ::clock_delay_count
  $input disconnect
  $input connect [[$buffer findITerm Y] getNet]
  return $buffer
}

# Delay a branch, one buffer at a time ahead of its head cell, until the
# mean arrival at its pins comes within tolerance (s) of target (s). A buffer
# that overshoots further than the branch was short is taken out again.
# Returns the number of buffers.
proc delay_branch {head pins target tolerance buffer_cell {limit 16}} {
  set added 0
  while {$added < $limit} {
    set early [expr {$target - [mean_arrival $pins]}]
    if {$early <= $tolerance} break
    set buffer [delay_ahead $head $buffer_cell]
    estimate_parasitics -placement
    if {[mean_arrival $pins] - $target > $early} {
      set input [$head findITerm A]
      set net [$input getNet]
      $input disconnect
      $input connect [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    set head $buffer
    incr added
  }
  return $added
}

# Clock pins (sta) of the registers behind a cluster's buffer: its own loads,
# or the registers behind the clock gates that it drives
proc cluster_registers {cluster} {
  set pins {}
  foreach iterm [lindex $cluster 1] {
    set inst [$iterm getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend pins {*}[gate_registers $inst]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Delay every register cluster up to the latest one, then every gate cluster
# up to the free registers' mean
proc line_up_clusters {register_clusters gate_clusters tolerance buffer_cell} {
  estimate_parasitics -placement
  set free {}
  set means {}
  foreach cluster $register_clusters {
    set pins [cluster_registers $cluster]
    lappend free {*}$pins
    lappend means [mean_arrival $pins]
  }
  set target [tcl::mathfunc::max {*}$means]
  foreach cluster $register_clusters {
    set buffer [lindex $cluster 0]
    set pins [cluster_registers $cluster]
    set added [delay_branch $buffer $pins $target $tolerance $buffer_cell]
    puts [format "clock: %s, %d registers, %d buffers, %+.1f ps from the latest region" [$buffer getName] \
      [llength $pins] $added [expr {1e12 * ([mean_arrival $pins] - $target)}]]
  }
  set target [mean_arrival $free]
  foreach cluster $gate_clusters {
    set buffer [lindex $cluster 0]
    set pins [cluster_registers $cluster]
    set added [delay_branch $buffer $pins $target $tolerance $buffer_cell]
    puts [format "clock: %s, %d registers, %d buffers, %+.1f ps from the free registers' mean" [$buffer getName] \
      [llength $pins] $added [expr {1e12 * ([mean_arrival $pins] - $target)}]]
  }
}

# Slice trunk: from a buffer at the middle of the row of slice clock pins, a
# chain of repeaters to a buffer at each pair's middle, and from there a
# chain to a driver just above each slice's clock pin. No wire of the trunk
# is longer than segment (um) on the placement, and a buffer that feeds two
# directions feeds at most one segment each way: the router takes the
# trunk's wires up to 1.6 times their length round the crowded tracks above
# the slices (run 28: the root's 2 x 60 um went over 197 um and gave
# 103.8 ps at SS). Every slice sees the same chain. Returns the trunk's
# first buffer.
proc build_slice_trunk {source_net slices buffer_cell driver_cell segment} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scale [$block getDbUnitsPerMicron]
  set pins {}
  foreach inst_name $slices {
    set iterm [[$block findInst $inst_name] findITerm clk]
    set box [$iterm getBBox]
    lappend pins [list $inst_name $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
  }
  set pins [lsort -integer -index 2 $pins]
  if {[llength $pins] != 4} {
    error "clock: the slice trunk serves four slices, not [llength $pins]"
  }
  set row [expr {round(0.27 * $scale)}]
  set y [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]] + 3 * $row}]
  set west [expr {([lindex $pins 0 2] + [lindex $pins 1 2]) / 2}]
  set east [expr {([lindex $pins 2 2] + [lindex $pins 3 2]) / 2}]
  set middle [expr {($west + $east) / 2}]
  set step [expr {$segment * $scale}]

  # Legs of equal length: root to each pair's middle, and on to each slice
  set trunk_legs [expr {max(1, int(ceil(($east - $middle) / double($step))))}]
  set pair_span [tcl::mathfunc::max {*}[lmap index {0 1 2 3} {
    expr {abs([lindex $pins $index 2] - ($index < 2 ? $west : $east))}}]]
  set slice_legs [expr {max(1, int(ceil($pair_span / double($step))))}]
  puts [format "clock: slice trunk of %d legs to each pair and %d to each slice, %.1f and %.1f um each" \
    $trunk_legs $slice_legs [expr {($east - $middle) / double($trunk_legs * $scale)}] \
    [expr {$pair_span / double($slice_legs * $scale)}]]

  set root [clock_buffer slice_trunk_root $buffer_cell $middle $y $source_net]
  set root_net [[$root findITerm Y] getNet]
  foreach {side centre first} [list west $west 0 east $east 2] {
    set net $root_net
    for {set leg 1} {$leg < $trunk_legs} {incr leg} {
      set x [expr {$middle + ($centre - $middle) * $leg / $trunk_legs}]
      set net [[[clock_buffer slice_trunk_${side}_repeater_$leg $buffer_cell $x $y $net] findITerm Y] getNet]
    }
    set branch [clock_buffer slice_trunk_$side $buffer_cell $centre $y $net]
    foreach pin [lrange $pins $first [expr {$first + 1}]] {
      lassign $pin inst_name iterm x pin_y
      regsub -all {[^A-Za-z0-9_]} $inst_name _ plain
      set net [[$branch findITerm Y] getNet]
      for {set leg 1} {$leg < $slice_legs} {incr leg} {
        set leg_x [expr {$centre + ($x - $centre) * $leg / $slice_legs}]
        set net [[[clock_buffer ${plain}_clock_repeater_$leg $buffer_cell $leg_x $y $net] findITerm Y] getNet]
      }
      set driver [clock_buffer ${plain}_clock_driver $driver_cell $x [expr {$pin_y + $row}] $net]
      $iterm connect [[$driver findITerm Y] getNet]
      puts [format "clock: %s/clk driven from %.1f %.1f um" $inst_name [expr {$x / double($scale)}] [expr {($pin_y + $row) / double($scale)}]]
    }
  }
  return $root
}

# Delay the slice trunk, or the top's tree, one buffer at a time until the
# slices' registers (clock pin plus insertion, s) meet the top's registers'
# mean within tolerance (s). The buffers go right ahead of the trunk's first
# buffer or of every other load of the root net, so all slices or all
# registers share them. Returns the trunk's first cell.
proc line_up_slices {root_net trunk insertion tolerance buffer_cell {limit 12}} {
  set block [ord::get_db_block]
  set slices [get_pins -of_objects [get_cells -filter "ref_name == dep_slice" *] -filter "name == clk"]
  for {set step 0} {$step <= $limit} {incr step} {
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $slices] + $insertion - [register_mean_arrival]}]
    puts [format "clock: slices' registers %+.1f ps from the top's mean" [expr {1e12 * $offset}]]
    if {abs($offset) <= $tolerance || $step == $limit} break
    if {$offset < 0} {
      set trunk [delay_ahead $trunk $buffer_cell]
    } else {
      foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      lassign [$driver getLocation] x y
      set buffer [clock_buffer clock_delay_$::clock_delay_count $buffer_cell $x $y $root_net]
      incr ::clock_delay_count
      foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in [list $trunk $buffer]} continue
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
    }
  }
  return $trunk
}

# Worst slew (ps, the Liberty's unit) at the input pins of a clock net's
# loads, over the loaded corners
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Split the tree builder's clock nets whose loads see more than limit
# (ps) of slew: each such net's loads are halved along the longer side of their
# box, and the second half gets a copy of the net's buffer at its middle,
# fed from the same net. A leaf net (only register loads) is judged with its
# wire on leaf_layer, where the router puts leaf wires, and any other net
# on level_layer. The parent net gains a load, so it is judged again in the
# next round. Only buffers named by the tree builder (clkbuf_) are split.
# Returns the number of buffers added.
set ::clock_split_count 0
proc split_slow_clock_nets {limit leaf_layer level_layer {rounds 6}} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set slow {}
    foreach layer [list $leaf_layer $level_layer] {
      set_wire_rc -clock -layer $layer
      estimate_parasitics -placement
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] && \
                ![string match clkload* [[$iterm getInst] getName]]} {
              set leaf 0
            }
          }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $loads] < 2} continue
        if {$leaf != ($layer eq $leaf_layer)} continue
        set slew [load_slew $net]
        if {$slew > $limit} {
          lappend slow [list $net $driver $loads $slew $leaf]
        }
      }
    }
    puts [format "clock: split round %d, %d nets over %.0f ps" $round [llength $slow] $limit]
    if {![llength $slow]} break
    foreach item $slow {
      lassign $item net driver loads slew leaf
      set points [lmap iterm $loads {concat $iterm [inst_center [$iterm getInst]]}]
      set xs [lmap point $points {lindex $point 1}]
      set ys [lmap point $points {lindex $point 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set points [lsort -integer -index $axis $points]
      set half [expr {[llength $points] / 2}]
      set first [lrange $points 0 [expr {$half - 1}]]
      set second [lrange $points $half end]
      set centres {}
      foreach group [list $first $second] {
        set x 0
        set y 0
        foreach point $group {
          incr x [lindex $point 1]
          incr y [lindex $point 2]
        }
        lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      }
      set input_net [[$driver findITerm A] getNet]
      set copy [clock_buffer clkbuf_split_$::clock_split_count [[$driver getMaster] getName] \
        {*}[lindex $centres 1] $input_net]
      incr ::clock_split_count
      set output [[$copy findITerm Y] getNet]
      foreach point $second {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      $driver setLocation {*}[lindex $centres 0]
      puts [format "clock: split %s (%s, %d loads, %.1f ps) into %d and %d" [$net getName] \
        [expr {$leaf ? "leaf" : "level"}] [llength $loads] $slew [llength $first] [llength $second]]
      incr added
    }
  }
  set_wire_rc -clock -layer $level_layer
  estimate_parasitics -placement
  return $added
}
