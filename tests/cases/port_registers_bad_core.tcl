# Bad core port registers

# Move the register of basis0_data[5] 60 um west of its pin, then save a copy
# for the port register check
source $::env(FLOW_LIB)/scan.tcl
source flow/dep_core/spares.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set flop [lindex [port_flops [[$block findBTerm {basis0_data[5]}] getNet] 0] 0]
$flop setPlacementStatus PLACED
$flop setLocation [expr {[[$flop getBBox] xMin] - 60 * $scale}] [[$flop getBBox] yMin]
write_db $::env(BAD_DATABASE)
puts "bad ports: moved [$flop getName], wrote $::env(BAD_DATABASE)"
