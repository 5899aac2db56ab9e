# dep_core scan flops

source $::env(FLOW_LIB)/scan.tcl

# Swap every flop but the synchronizer first stages
swap_scan_flops $::env(SCAN_ENABLE_PORT) $::env(SCAN_KEEP)
