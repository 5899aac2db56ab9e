# dep_slice scan chains

source $::env(FLOW_LIB)/scan.tcl

# Stitch four chains by location on the globally placed flops
set ports {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend ports [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
}
stitch_scan_chains $ports [scan_flops clk] -max_length 1200 \
  -sync_first $::env(SCAN_KEEP) -file $::env(RESULTS_DIR)/scan_chains.tsv
check_scan_stitched

# Connect the supplies of the new buffers and of the placer's
global_connect
