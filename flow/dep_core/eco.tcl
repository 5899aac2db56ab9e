# dep_core I/O ECO

# Move the basis pins, in the same order, from the middle of the east edge
# to its southern 45%. The script runs on the routed base database.
source $::env(FLOW_LIB)/floorplan.tcl

read_db $::env(BASE_DATABASE)
set block [ord::get_db_block]
set height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]

set pins {}
for {set stream 0} {$stream < 4} {incr stream} {
  lappend pins {*}[port_bits basis${stream}_valid] {*}[port_bits basis${stream}_data*]
}
place_edge_pins east M4 $pins 2.0 [expr {0.45 * $height - 2.0}]

write_db $::env(ECO_DATABASE)
