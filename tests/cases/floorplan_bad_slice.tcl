# Bad slice floorplan

# Turn a gain SRAM by a quarter, move a basis pin to the west edge and drop
# the placement blockage of the SRAM's keep-out, then save a copy for the
# floorplan check
read_db $::env(DATABASE)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match *u_gain_low0.* [$inst getName]]} {
    set sram $inst
  }
}
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus FIRM

set pin [lindex [[$block findBTerm out_valid] getBPins] 0]
$pin setPlacementStatus PLACED
foreach shape [$pin getBoxes] {
  odb::dbBox_destroy $shape
}
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] 0 [expr {100 * $scale}] \
  [expr {$scale / 4}] [expr {100 * $scale + 24}]
$pin setPlacementStatus FIRM

set sram_box [$sram getBBox]
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  if {[$area xMin] <= [$sram_box xMin] && [$area xMax] >= [$sram_box xMax]
      && [$area yMin] <= [$sram_box yMin] && [$area yMax] >= [$sram_box yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}

write_db $::env(BAD_DATABASE)
puts "bad floorplan: wrote $::env(BAD_DATABASE)"
