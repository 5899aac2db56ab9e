# Flow checks of a placed level

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply.

set failures 0
proc verdict {ok message} {
  if {$ok} {
    puts "flow check: pass  $message"
  } else {
    puts "flow check: FAIL  $message"
    incr ::failures
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
puts "flow check: $::env(DATABASE), [llength [$block getInsts]] instances"

# Read the level's SDC and keep every warning that it gives
puts "flow check: reading $::env(SDC_FILE)"
with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_log
set unmatched [regexp -all -line {(not found|matches nothing|no matching)} $sdc_log]
verdict [expr {$unmatched == 0 && ![regexp -line {^\[WARNING STA} $sdc_log]}] \
  "every name in the SDC matches ($unmatched unmatched)"

# Constrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts -nonewline $setup_log
verdict [expr {[string trim $setup_log] eq ""}] "check_setup finds no unconstrained endpoint, unclocked register or loop"

# Macros: fixed, inside the core, on the grid, apart, and never turned by a
# quarter, which would cross the gate direction of the die
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set master [$inst getMaster]
  set orientation [$inst getOrient]
  set turned [expr {$orientation in {R90 R270 MXR90 MYR90}}]
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}
    && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
    && !$turned}]
  verdict $legal "macro $name ([$master getName], $orientation) is fixed, inside the core and on the grid"
}
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] "no two macros overlap ($overlaps pairs)"

# Supplies: every supply pin on its net, and each grid whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "flow check: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
verdict [expr {$open_supplies == 0}] "every supply pin is connected ($open_supplies open)"
foreach net {VDD VSS} {
  set grid_errors [catch {check_power_grid -net $net -floorplanning} grid_message]
  verdict [expr {!$grid_errors}] "$net grid is whole and reaches every macro"
}

if {$failures} {
  puts "flow check: $failures checks failed"
  exit 1
}
puts "flow check: all passed"
