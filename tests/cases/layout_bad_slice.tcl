# Bad routed slice

# Turn the coefficient SRAM by a quarter in place and swap the first two
# pins of the north edge, then save a copy for the layout check
read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *u_coef.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set sram $inst
  }
}
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus $status

# Swap the shapes of in_valid and in_first
set first [lindex [[$block findBTerm in_valid] getBPins] 0]
set second [lindex [[$block findBTerm in_first] getBPins] 0]
set shapes {}
foreach pin [list $first $second] {
  set box [lindex [$pin getBoxes] 0]
  lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach pin [list $first $second] shape [list [lindex $shapes 1] [lindex $shapes 0]] {
  set status [$pin getPlacementStatus]
  $pin setPlacementStatus PLACED
  foreach box [$pin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $pin {*}$shape
  $pin setPlacementStatus $status
}

write_db $::env(BAD_DATABASE)
puts "bad layout: wrote $::env(BAD_DATABASE)"
