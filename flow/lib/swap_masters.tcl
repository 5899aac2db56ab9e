# Master swaps on a routed database

# Give each listed instance its new master of the same footprint, so that
# placement and wires stay as they are
read_db $::env(INPUT_DATABASE)
set block [ord::get_db_block]
set count 0
set handle [open $::env(SWAPS)]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap: no instance $name or master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "swap: $master_name is not the footprint of [$old getName]"
  }
  $inst swapMaster $master
  incr count
}
close $handle
write_db $::env(OUTPUT_DATABASE)
puts "swap: $count masters swapped, wrote $::env(OUTPUT_DATABASE)"
