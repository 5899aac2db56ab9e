# Floorplan procedures

# Return the one macro instance of the given master whose name matches pattern.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a macro with its lower-left corner at x y (um) and fix it there.
proc place_macro_at {inst x y orientation} {
  set name [$inst getName]
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  if {$orientation in {R0 R180 MX MY}} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  } else {
    # place_macro checks a turned macro against its unturned outline, so
    # turn it in odb and shift its outline onto the lower-left corner, on a
    # 48 nm grid (the M4 and M5 pitch)
    set pitch [expr {round(0.048 * $scale)}]
    set want_x [expr {round($x * $scale / $pitch) * $pitch}]
    set want_y [expr {round($y * $scale / $pitch) * $pitch}]
    $inst setOrient $orientation
    $inst setLocation $want_x $want_y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $want_x - [$box xMin]}] [expr {2 * $want_y - [$box yMin]}]
  }
  $inst setPlacementStatus FIRM
  add_keepout $inst $::env(MACRO_ROWS_HALO_X)
  set box [$inst getBBox]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "floorplan: %s %s at %.3f %.3f to %.3f %.3f" $name $orientation \
    [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
    [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}

# Keep cells out of a ring of the given width (um) around a macro. The rows
# there are cut too, but a blockage also keeps global placement out.
proc add_keepout {inst halo} {
  set block [ord::get_db_block]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Return the bits of a port or bus, lowest index first.
proc port_bits {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$index_a eq ""} { set index_a -1 }
  if {$index_b eq ""} { set index_b -1 }
  return [expr {$index_a - $index_b}]
}

# Spread pins evenly in the given order along one edge of the die, between
# from and to (um along the edge, west to east or south to north).
proc place_edge_pins {edge layer names from to} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  if {$count == 0} return
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($scale)}]] }
      south { set location [list $along [expr {[$die yMin] / double($scale)}]] }
      west { set location [list [expr {[$die xMin] / double($scale)}] $along] }
      east { set location [list [expr {[$die xMax] / double($scale)}] $along] }
    }
    if {$edge in {north south}} {
      set size {0.024 0.24}
    } else {
      set size {0.24 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge, %s, from %.2f to %.2f um" \
    $count $edge $layer $from $to]
}
