# Clock edges at the top, the slices and the SRAMs

# Insertion delay (s) of a block's clock pin: the mean of the rising and
# falling max_clock_tree_path of its Liberty view, as the tree builder takes it
proc liberty_insertion {liberty pin} {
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
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\);} \
      $section -> rise fall]} {
    error "clock: no max_clock_tree_path on $pin in $liberty"
  }
  expr {($rise + $fall) / 2.0 * $scale}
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
