# Abstract, netlist and SDC of a routed block

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set name $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)

# Read the SDC against the built tree
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

write_abstract_lef -bloat_occupied_layers $view_dir/$name.lef
puts "views: wrote $view_dir/$name.lef"

# Leave fill, decap and tap cells out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $view_dir/$name.v
puts "views: wrote $view_dir/$name.v"

write_sdc -no_timestamp $view_dir/$name.sdc
puts "views: wrote $view_dir/$name.sdc"
