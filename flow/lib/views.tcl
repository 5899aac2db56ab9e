# Abstract and timing model of a placed block

source $::env(FLOW_LIB)/load.tcl

# Write the model without the ports' drivers, and in a session of its own
# corner, because a session with several corners gives every view the slow
# clock-to-output
set ::writing_timing_model 1
load_level $::env(DATABASE)
set corner $::env(VIEW_CORNER)
set library $::env(DESIGN_NAME)_$corner
write_timing_model -library_name $library $::env(VIEW_DIR)/$library.lib
puts "views: wrote $::env(VIEW_DIR)/$library.lib"

# The abstract is the same at every corner
if {$::env(WRITE_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  puts "views: wrote $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef"
}
