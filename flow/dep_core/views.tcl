# dep_core views

# Read one corner's cells and the routed core, and the functional SDC
# without the ports' drivers against the built tree. write_timing_model
# would otherwise fold the clock port's driver into every arc.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::writing_timing_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set folder $::env(VIEW_DIR)

# Extract the wires, then write this corner's SPEF and read it back
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/${design}_$corner.spef
read_spef $folder/${design}_$corner.spef
puts "views: wrote $folder/${design}_$corner.spef"

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
puts "views: wrote $folder/${design}_$corner.lib"

# Write the abstract, netlist and SDC once, in the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  puts "views: wrote $folder/$design.lef"
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lsearch -all -not -inline -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $folder/$design.v
  puts "views: wrote $folder/$design.v"
  write_sdc -no_timestamp $folder/$design.sdc
  puts "views: wrote $folder/$design.sdc"
}
