# Figures of a level at one flow stage

source $::env(FLOW_LIB)/clock.tcl

# Read both corners, the database and the sign-off SDC against the tree
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(DATABASE)]]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Extract a routed database, estimate the others. The extracted SPEF is read
# again for each corner, because extraction annotates only one of them.
if {$::env(PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
read_sdc $::env(SDC_FILE)

# Cells
set cells 0
set cell_area 0.0
set fixed_area 0.0
set hold_buffers 0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold} [$inst getName]]} {
    incr hold_buffers
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / pow([$block getDbUnitsPerMicron], 2)}]

# Clock arrival at the registers, each corner
proc register_latencies {corner} {
  set latencies {}
  foreach pin [register_clock_pins] {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> path_corner] || $path_corner ne $corner} continue
      set arrival [$path arrival]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    if {$latest ne ""} {
      lappend latencies [expr {1e12 * $latest}]
    }
  }
  return $latencies
}

set handle [open $::env(REPORT) w]
proc line {handle text} {
  puts $handle $text
  puts "report: $text"
}
line $handle "stage $stage, $::env(PARASITICS) parasitics"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {$scene eq "NULL" || $scene eq ""} {
    error "report: no corner $corner"
  }
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  line $handle [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
  if {$::clock_tree_built} {
    sta::worst_slack_cmd max
    set latencies [register_latencies $corner]
    if {![llength $latencies]} {
      error "report: no clock arrival at corner $corner"
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    line $handle [format "%s: clock arrival at %d registers %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $corner \
      [llength $latencies] $low $high [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [expr {$high - $low}]]
  }
}
set logic [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
line $handle [format "cells %d, area %.1f um2, hold buffers %d, SLVT %d (%.1f%%), LVT %d, RVT %d" $cells $cell_area \
  $hold_buffers [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $logic}] \
  [dict get $flavours L] [dict get $flavours R]]
line $handle [format "utilization %.1f%% (cells, taps and SRAMs %.1f um2 over core %.1f um2)" \
  [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] [expr {$cell_area + $fixed_area}] $core_area]
close $handle
