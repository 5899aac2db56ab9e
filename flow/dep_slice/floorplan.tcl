# dep_slice floorplan

source $::env(FLOW_LIB)/floorplan.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($scale)}]
set core_south [expr {[$core yMin] / double($scale)}]
set core_east [expr {[$core xMax] / double($scale)}]
set core_north [expr {[$core yMax] / double($scale)}]
set width [expr {[[$block getDieArea] xMax] / double($scale)}]

# Find the SRAMs
set gain_low0 [find_macro fakeram_256x128 *u_gain_low0.*]
set gain_low1 [find_macro fakeram_256x128 *u_gain_low1.*]
set gain_high0 [find_macro fakeram_256x128 *u_gain_high0.*]
set gain_high1 [find_macro fakeram_256x128 *u_gain_high1.*]
set coef [find_macro fakeram7_64x256 *u_coef.*]
set gain_width [expr {[[$gain_low0 getMaster] getWidth] / double($scale)}]
set gain_height [expr {[[$gain_low0 getMaster] getHeight] / double($scale)}]
set coef_width [expr {[[$coef getMaster] getWidth] / double($scale)}]
set coef_height [expr {[[$coef getMaster] getHeight] / double($scale)}]

# Stand the gain SRAMs in two columns on the south corners, pins facing
# inward. Each lower SRAM is flipped north to south, so that the read data of
# both SRAMs of a column (the lower part of an unflipped macro) meet in the
# middle of the column, where the gain stage reads them.
place_macro_at $gain_low0 $core_west $core_south R180
place_macro_at $gain_low1 $core_west [expr {$core_south + $gain_height}] MY
place_macro_at $gain_high0 [expr {$core_east - $gain_width}] $core_south MX
place_macro_at $gain_high1 [expr {$core_east - $gain_width}] [expr {$core_south + $gain_height}] R0

# Put the coefficient SRAM west of the centre line below the north pin band,
# pins facing east toward the basis stage and the output registers.
set pin_band 12.0
set coef_west [expr {$core_west + $gain_width + 8.0}]
place_macro_at $coef $coef_west [expr {$core_north - $pin_band - $coef_height}] MY

# Place every pin on the north edge, in the order of the data flow from west
# to east: the sample stream and references, clock, reset and test pins, the
# map port, then the basis stream. The pins keep to the middle 60% of the
# edge, so that the core's strip has room for its SRAMs above the slice
# corners and the channels.
set pins {}
foreach pattern {in_valid in_first in_bad in_data* ref_low* ref_high* run rst_n clk
    scan_en test_mode scan_in* scan_out* map_req map_we map_error_clear map_addr*
    map_wdata* map_ack map_error map_rdata* out_valid out_data*} {
  lappend pins {*}[port_bits $pattern]
}
place_edge_pins north M5 $pins [expr {0.2 * $width}] [expr {0.8 * $width}]

# Check that no port was left out of the order
set port_count [llength [$block getBTerms]]
if {[llength $pins] != $port_count} {
  error "floorplan: [llength $pins] of $port_count ports placed"
}
