# dep_core port register check

# Fails when a sample or basis port register lies beyond reach of its pin,
# or when the check cannot run.
source $::env(FLOW_LIB)/scan.tcl
source [file join [file dirname [info script]] spares.tcl]

read_db $::env(DATABASE)
puts "ports: checking $::env(DATABASE)"
if {[catch {check_port_registers $::env(SAMPLE_PORTS) $::env(BASIS_PORTS) $::env(PORT_REGISTER_REACH)} message]} {
  puts "ports: FAIL [regsub {^ports: } $message {}]"
  exit 1
}
puts "ports: pass, every port register within $::env(PORT_REGISTER_REACH) um of its pin"
