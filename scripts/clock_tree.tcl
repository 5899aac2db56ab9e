# Write the clock tree of a database: every buffer, inverter and clock gate
# that a clock port reaches, with its cell, place, orientation and driver,
# and the loads of each tree net (tree cells and sinks, as INSTANCE/PIN).
#
#   DATABASE=x.odb OUTPUT=tree.txt [CLOCK_PORTS="clk reg_clk"] openroad -exit -no_splash scripts/clock_tree.tcl
#
# A cell passes the clock on when its master is a buffer, inverter or clock
# gate and the clock reaches its clock input (A, or CLK of a gate); every
# other load is a sink.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]

proc clock_input {master pin} {
  if {[regexp {^(BUF|INV|HB)} $master]} { return [expr {$pin eq "A"}] }
  if {[regexp {^ICG} $master]} { return [expr {$pin eq "CLK"}] }
  return 0
}

proc output_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { lappend found $iterm }
  }
  return $found
}

set queue {}
set ports {clk reg_clk}
if {[info exists ::env(CLOCK_PORTS)]} { set ports $::env(CLOCK_PORTS) }
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq ""} {
    puts "clock_tree: FAIL no port $port in $::env(DATABASE)"
    exit 1
  }
  lappend queue [list [$bterm getNet] "port:$port"]
}

set cells 0
set sinks 0
while {[llength $queue]} {
  lassign [lindex $queue 0] net driver
  set queue [lrange $queue 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    lappend loads "$name/$pin"
    if {[clock_input $master $pin]} {
      set outputs [output_iterm $inst]
      if {[llength $outputs] > 1} {
        puts "clock_tree: FAIL $name ($master) has [llength $outputs] connected outputs"
        exit 1
      }
      lassign [$inst getLocation] x y
      puts $out "cell $name $master $x $y [$inst getOrient] $driver"
      incr cells
      if {[llength $outputs] == 1} {
        lappend queue [list [[lindex $outputs 0] getNet] $name]
      } else {
        # a dummy load of the tree builder, with its output open
        puts $out "loads $name"
      }
    } else {
      incr sinks
    }
  }
  puts $out "loads $driver [join [lsort $loads] { }]"
}
close $out
puts "clock_tree: wrote $cells tree cells and $sinks sinks of $::env(DATABASE) to $::env(OUTPUT)"
