# dep_core floorplan

source $::env(FLOW_LIB)/floorplan.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($scale)}]
set core_south [expr {[$core yMin] / double($scale)}]
set core_north [expr {[$core yMax] / double($scale)}]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($scale)}]
set height [expr {[$die yMax] / double($scale)}]
set channel $::env(CHANNEL)

# Stand the four slices in a row at the south, slice 0 at the west
set slice [find_macro dep_slice *u_slice0]
set slice_width [expr {[[$slice getMaster] getWidth] / double($scale)}]
set slice_height [expr {[[$slice getMaster] getHeight] / double($scale)}]
for {set index 0} {$index < 4} {incr index} {
  set slice [find_macro dep_slice *u_slice$index]
  place_macro_at $slice [expr {$core_west + $index * ($slice_width + $channel)}] $core_south R0
}
set strip_south [expr {$core_south + $slice_height}]

# Stand the bad-map SRAMs upright at the top of the north strip, above the
# channels between slices 0 and 1 and between slices 2 and 3, where the slices
# have no pins. ASAP7 allows an SRAM no quarter turn (gates run one way on the
# whole die), so only R0, R180, MX and MY are used. The low map is mirrored so
# that both SRAMs face the middle of the strip with their pins.
set bad_low [find_macro fakeram7_64x256 *u_bad_low*]
set bad_high [find_macro fakeram7_64x256 *u_bad_high*]
set bad_width [expr {[[$bad_low getMaster] getWidth] / double($scale)}]
set bad_height [expr {[[$bad_low getMaster] getHeight] / double($scale)}]
# Round the SRAMs' south edge down to the 48 nm grid, since place_macro
# rounds it up and would push the SRAMs' north edge past the core's
set bad_south [expr {floor(($core_north - $bad_height) / 0.048) * 0.048}]
if {$bad_south - $strip_south < 2.0} {
  error "floorplan: north strip too low for the bad-map SRAMs"
}
foreach {sram left_slice orientation} [list $bad_low 0 MY $bad_high 2 R0] {
  set channel_middle [expr {$core_west + ($left_slice + 1) * $slice_width + $left_slice * $channel + $channel / 2.0}]
  place_macro_at $sram [expr {$channel_middle - $bad_width / 2.0}] $bad_south $orientation
}

# Sample pins on the west edge, level with the north strip
set pins {}
for {set stream 0} {$stream < 4} {incr stream} {
  lappend pins {*}[port_bits sample${stream}_valid] {*}[port_bits sample${stream}_data*]
}
place_edge_pins west M4 $pins [expr {$strip_south + 1.0}] [expr {$height - 2.0}]
set placed [llength $pins]

# Basis pins in order in the middle of the east edge
set pins {}
for {set stream 0} {$stream < 4} {incr stream} {
  lappend pins {*}[port_bits basis${stream}_valid] {*}[port_bits basis${stream}_data*]
}
set middle [expr {$height / 2.0}]
place_edge_pins east M4 $pins [expr {$middle - 45.0}] [expr {$middle + 45.0}]
incr placed [llength $pins]

# Register port in the west half of the north edge, the clock and reset at
# its centre, and the test pins in the east half
set pins {}
foreach pattern {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*} {
  lappend pins {*}[port_bits $pattern]
}
place_edge_pins north M5 $pins 20.0 [expr {$width / 2.0 - 10.0}]
incr placed [llength $pins]
place_edge_pins north M5 [list clk rst_n] [expr {$width / 2.0 - 1.0}] [expr {$width / 2.0 + 1.0}]
incr placed 2
set pins [list scan_en test_mode {*}[port_bits scan_in*] {*}[port_bits scan_out*]]
place_edge_pins north M5 $pins [expr {$width / 2.0 + 10.0}] [expr {$width - 20.0}]
incr placed [llength $pins]

# Check that no port was left out
set port_count [llength [$block getBTerms]]
if {$placed != $port_count} {
  error "floorplan: $placed of $port_count ports placed"
}
