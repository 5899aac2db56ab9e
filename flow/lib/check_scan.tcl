# Scan chain check of a level

# Traces every chain in the database from scan_in to scan_out through
# buffers and inverters, and fails where the order differs from the stitched
# description, a chain is too long, leaves its clock, ends on a
# synchronizer's first stage, or a scan flop is on no chain. Writes the
# chains as traced, with the nets and polarities of the final netlist.

source $::env(FLOW_LIB)/scan.tcl

set failures 0
proc verdict {ok message} {
  if {$ok} {
    puts "scan check: pass  $message"
  } else {
    puts "scan check: FAIL  $message"
    incr ::failures
  }
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set max_length $::env(MAX_LENGTH)
set clock $::env(SCAN_CLOCK)
set sync_first $::env(SYNC_FIRST)
puts "scan check: $::env(DATABASE) against $::env(CHAINS)"

# Read the stitched order
set handle [open $::env(CHAINS)]
set header [gets $handle]
if {$header ne [join {chain position instance si_net inverted} "\t"]} {
  error "scan check: $::env(CHAINS) has no chain header"
}
set expected {}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    error "scan check: unreadable line '$line'"
  }
  lassign $fields chain position name
  dict lappend expected $chain $name
}
close $handle
if {![dict size $expected]} {
  error "scan check: $::env(CHAINS) lists no chain"
}

# Follow a net through buffers and inverters to the scan inputs and scan
# outputs that it reaches: a list of {kind flop-or-port inversions}
proc reach {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [is_scan_flop $inst]} {
      lappend found [list flop $inst $inversions]
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set step [regexp {^INV} $master]
    lappend found {*}[reach [$output getNet] [expr {$inversions + $step}]]
  }
  return $found
}

# Trace each chain and compare it with the description
set traced {}
set on_chains {}
set lines [list [join {chain position instance si_net inverted} "\t"]]
foreach chain [lsort -integer [dict keys $expected]] {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    verdict 0 "chain $chain has a connected scan_in\[$chain\]"
    continue
  }
  set order {}
  set net [$in_term getNet]
  set inversions 0
  set ended ""
  while {1} {
    set targets [reach $net $inversions]
    set flops [lsearch -all -inline -index 0 $targets flop]
    set ports [lsearch -all -inline -index 0 $targets port]
    if {[llength $flops] + [llength $ports] == 0} {
      set ended "a dead end after [llength $order] flops"
      break
    }
    if {[llength $flops] + [llength $ports] > 1} {
      set ended "a branch to [llength $flops] scan inputs and [llength $ports] scan outputs after [llength $order] flops"
      break
    }
    if {[llength $ports]} {
      lassign [lindex $ports 0] kind port_name inversions
      set ended [expr {$port_name eq $out_name ? "" : "port $port_name"}]
      break
    }
    lassign [lindex $flops 0] kind inst inversions
    if {[lsearch -exact $order [$inst getName]] >= 0} {
      set ended "a loop at [$inst getName]"
      break
    }
    set position [llength $order]
    lappend order [$inst getName]
    dict incr on_chains [$inst getName]
    lappend lines [join [list $chain $position [$inst getName] [[[$inst findITerm SI] getNet] getName] \
      [expr {$inversions % 2}]] "\t"]
    set net [[$inst findITerm QN] getNet]
    incr inversions
    if {$net eq "NULL"} {
      set ended "an open QN at [$inst getName]"
      break
    }
  }
  verdict [expr {$ended eq ""}] "chain $chain runs from scan_in\[$chain\] to $out_name[expr {$ended eq "" ? "" : ", stops at $ended"}]"
  set want [dict get $expected $chain]
  set first_difference -1
  for {set index 0} {$index < max([llength $want], [llength $order])} {incr index} {
    if {[lindex $want $index] ne [lindex $order $index]} {
      set first_difference $index
      break
    }
  }
  verdict [expr {$first_difference < 0}] "chain $chain has the stitched order of [llength $want] flops[expr {$first_difference < 0 ? "" : ", differs at position $first_difference"}]"
  verdict [expr {[llength $order] <= $max_length}] "chain $chain has [llength $order] flops, at most $max_length"
  set last [lindex $order end]
  verdict [expr {$last eq "" || ![matches_any $last $sync_first]}] "chain $chain does not end on a synchronizer's first stage"
  set foreign 0
  foreach name $order {
    if {[clock_root [[$block findInst $name] findITerm CLK]] ne $clock} {
      incr foreign
    }
  }
  verdict [expr {$foreign == 0}] "chain $chain has every flop on clock $clock ($foreign others)"
  dict set traced $chain [llength $order]
}

# Every scan flop once
set missing 0
set repeated 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set count [expr {[dict exists $on_chains [$inst getName]] ? [dict get $on_chains [$inst getName]] : 0}]
  if {$count == 0} {
    incr missing
    if {$missing <= 3} {
      puts "scan check: [$inst getName] is on no chain"
    }
  } elseif {$count > 1} {
    incr repeated
  }
}
verdict [expr {$missing == 0 && $repeated == 0}] "every scan flop is on exactly one chain ($missing on none, $repeated on several)"
set lengths [dict values $traced]
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1}] "chain lengths [join $lengths {, }] differ by at most one"
}

if {$failures} {
  puts "scan check: $failures checks failed"
  exit 1
}
set handle [open $::env(TRACED) w]
puts $handle [join $lines "\n"]
close $handle
puts "scan check: wrote $::env(TRACED)"
puts "scan check: all passed"
