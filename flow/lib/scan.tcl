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
