# Scan flop swap

# Replace every DFFHQN by the SDFH of the same drive and Vt, except the
# instances whose names match keep (synchronizer first stages). The kit's
# scan_replace crashes on this platform and odb's swapMaster refuses a master
# with more pins, so each flop is rebuilt under its own name. SE goes to the
# scan enable port's net. SI loops back to the flop's own QN until the chains
# are stitched, so that no scan input floats.
proc swap_scan_flops {scan_enable keep} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $scan_enable] getNet]
  if {$enable eq "NULL"} {
    error "scan enable port $scan_enable drives no net"
  }

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      continue
    }
    set keep_this 0
    foreach pattern $keep {
      if {[string match $pattern $name]} {
        set keep_this 1
      }
    }
    if {$keep_this} {
      lappend kept $name
      continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master"
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    set output [dict get $nets QN]
    if {$output ne "NULL"} {
      [$flop findITerm SI] connect $output
    }
    incr swapped
  }

  puts "scan: $swapped flops swapped to SDFH, [llength $kept] kept off the chains"
  foreach name $kept {
    puts "scan: kept $name"
  }
  return $swapped
}

# Return the input port that clocks a pin, found back through buffers,
# inverters and clock gates, or "" where no port does.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      return ""
    }
    set input "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"
    && [$master findMTerm QN] ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}

# Return the scan flops that the given clock port clocks.
proc scan_flops {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[clock_root [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    }
  }
  puts "scan: [llength $flops] scan flops on clock $clock"
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in bands of the given height (dbu), from the top band down or
# from the bottom band up, alternating west-east and east-west in each band.
proc serpentine {flops band downward} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row $x $inst]
  }
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {$downward} {
    set rows [lreverse $rows]
  }
  set order {}
  set eastward 1
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Find the net on a pin, or make one for it.
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Add a buffer from one net to another, placed at x y (dbu).
proc add_scan_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set in_pin ""
  set out_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set in_pin $iterm }
    if {[$iterm isOutputSignal]} { set out_pin $iterm }
  }
  $in_pin connect $input
  $out_pin connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Location (dbu) inside the core nearest to a port
proc port_anchor {bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
  list $x $y
}

# Stitch scan flops into chains by location, one chain for each {scan_in
# scan_out} port pair, and append the chains to a description file: chain,
# position, instance, the net on its SI pin, and whether it holds the
# complement of the bit that entered at scan_in (SDFH has only QN, so every
# flop inverts). Chains are equally long. Options: -first N (number of the
# first chain), -max_length N, -sync_first patterns (instances that must not
# end a chain), -buffer master, -band um, -file path.
proc stitch_scan_chains {ports flops args} {
  set options [dict merge {-first 0 -max_length 1200 -sync_first {} -band 4.32
    -buffer BUFx2_ASAP7_75t_R -file ""} $args]
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set chain_count [llength $ports]
  set flop_count [llength $flops]
  if {$chain_count == 0 || $flop_count < $chain_count} {
    error "scan: $flop_count flops for $chain_count chains"
  }
  set longest [expr {($flop_count + $chain_count - 1) / $chain_count}]
  if {$longest > [dict get $options -max_length]} {
    error "scan: chains of $longest flops exceed [dict get $options -max_length]"
  }
  set buffer [[ord::get_db] findMaster [dict get $options -buffer]]
  if {$buffer eq "NULL"} {
    error "scan: no master [dict get $options -buffer]"
  }

  # Find the ports, and whether they lie above the flops
  set port_y 0
  set terms {}
  foreach pair $ports {
    lassign $pair in_name out_name
    set in_term [$block findBTerm $in_name]
    set out_term [$block findBTerm $out_name]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan: no port pair $in_name $out_name"
    }
    lappend terms [list $in_term $out_term]
    set port_y [expr {$port_y + [lindex [port_anchor $in_term] 1]}]
  }
  set flop_y 0
  foreach inst $flops {
    set flop_y [expr {$flop_y + [lindex [inst_center $inst] 1]}]
  }
  set downward [expr {$port_y / double($chain_count) > $flop_y / double($flop_count)}]

  # Order the flops by the clock net on their pins, so that a chain changes
  # branch of the clock tree only a few times and the tree's skew between
  # neighbours stays small. Each branch is taken in bands from the ports'
  # side, the nearest branch first, and the order is cut into equal chains.
  set band [expr {round([dict get $options -band] * $scale)}]
  set branches {}
  foreach inst $flops {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {branch members} $branches {
    set total 0
    foreach inst $members {
      set total [expr {$total + [lindex [inst_center $inst] 1]}]
    }
    set mean [expr {$total / double([llength $members])}]
    lappend ranked [list [expr {$downward ? -$mean : $mean}] $branch]
  }
  set order {}
  foreach item [lsort -real -index 0 $ranked] {
    lappend order {*}[serpentine [dict get $branches [lindex $item 1]] $band $downward]
  }
  puts "scan: [dict size $branches] clock branches"

  set chains {}
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set size [expr {$flop_count / $chain_count + ($index < $flop_count % $chain_count)}]
    set chain [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $chain] - 1}]
    set swap $last
    while {$swap >= 0 && [matches_any [[lindex $chain $swap] getName] [dict get $options -sync_first]]} {
      incr swap -1
    }
    if {$swap < 0} {
      error "scan: chain [expr {[dict get $options -first] + $index}] holds only synchronizer first stages"
    }
    if {$swap != $last} {
      set moved [lindex $chain $swap]
      set chain [lreplace $chain $swap $swap]
      lappend chain $moved
    }
    lappend chains $chain
  }

  # Connect each chain: scan_in through a buffer to the first SI, each QN to
  # the next SI, and the last QN through a buffer to scan_out in place of
  # the RTL's tie
  set lines {}
  set index 0
  foreach chain $chains pair $terms {
    set number [expr {[dict get $options -first] + $index}]
    lassign $pair in_term out_term
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $in_net
    }
    set head_net [odb::dbNet_create $block scan_chain${number}_head]
    lassign [port_anchor $in_term] x y
    add_scan_buffer $buffer scan_in_buffer_$number $in_net $head_net $x $y

    set previous $head_net
    set position 0
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      lappend lines [join [list $number $position [$inst getName] [$previous getName] [expr {$position % 2}]] "\t"]
      set previous [pin_net [$inst findITerm QN] scan_chain${number}_q$position]
      incr position
    }

    set out_net [$out_term getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block [$out_term getName]]
      $out_term connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![regexp {^TIE} [[$driver getMaster] getName]]} {
        error "scan: [$out_term getName] is driven by [$driver getName], not by a tie cell"
      }
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
    lassign [port_anchor $out_term] x y
    add_scan_buffer $buffer scan_out_buffer_$number $previous $out_net $x $y
    puts [format "scan: chain %d, %s to %s, %d flops, scan_out %s" $number \
      [$in_term getName] [$out_term getName] [llength $chain] \
      [expr {[llength $chain] % 2 ? "inverted" : "upright"}]]
    incr index
  }

  if {[dict get $options -file] ne ""} {
    set path [dict get $options -file]
    set new [expr {![file exists $path] || [dict get $options -first] == 0}]
    set handle [open $path [expr {$new ? "w" : "a"}]]
    if {$new} {
      puts $handle [join {chain position instance si_net inverted} "\t"]
    }
    puts $handle [join $lines "\n"]
    close $handle
    puts "scan: wrote [llength $lines] flops to $path"
  }
  return $chains
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Fail where a scan flop was left off every chain, its SI still on its own QN.
proc check_scan_stitched {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL" || $si_net eq [[$inst findITerm QN] getNet]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose]} {
    error "scan: [llength $loose] scan flops on no chain, first [lindex $loose 0]"
  }
  puts "scan: every scan flop is on a chain"
}
