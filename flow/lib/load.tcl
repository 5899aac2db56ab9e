# Load a level for analysis

# Read the cells of one corner, the database and the level's own SDC, and
# estimate wires as the flow does.
proc load_level {database} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $database
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "load: [llength [get_cells *]] instances from $database"
}
