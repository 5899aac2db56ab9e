# Clock-path slew of a routed level, one mode and corner

proc say {message} {
  puts "clock_slew: $message"
}

proc stop {message} {
  puts "clock_slew: error $message"
  exit 1
}

foreach name {MODE CORNER LIB_FILES DATABASE SPEF_FILE SDC_FILE} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach path [list {*}$::env(LIB_FILES) $::env(DATABASE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file readable $path]} {
    stop "missing input $path"
  }
}
say "session $::env(MODE) $::env(CORNER)"

# Load the layout with its parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
if {[ord::get_db_block] eq "NULL"} {
  stop "$::env(DATABASE) holds no design"
}
read_spef $::env(SPEF_FILE)

# Note every clock-path limit the SDC sets. A limit on a clock without
# -data_path covers its clock paths too.
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global limits
  set words $args
  set flags {}
  while {[llength $words] && [string match -* [lindex $words 0]]} {
    lappend flags [lindex $words 0]
    set words [lrange $words 1 end]
  }
  if {[llength $words] == 2 && "-data_path" ni $flags} {
    lassign $words value objects
    set edges {}
    if {"-rise" in $flags} { lappend edges rise }
    if {"-fall" in $flags} { lappend edges fall }
    if {![llength $edges]} { set edges {rise fall} }
    foreach object $objects {
      if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
        set name [get_name $object]
      } elseif {"-clock_path" in $flags} {
        set name [get_name [get_clocks $object]]
      } else {
        continue
      }
      foreach edge $edges {
        if {![dict exists $limits $name $edge] || $value < [dict get $limits $name $edge]} {
          dict set limits $name $edge $value
        }
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  stop "read_sdc $::env(SDC_FILE): $message"
}
set_propagated_clock [all_clocks]
if {[dict size $limits]} {
  dict for {clock edges} $limits {
    dict for {edge value} $edges {
      say "limit $clock $edge $value"
    }
  }
} else {
  say "limit none"
}

# Slew at every pin of the clock network, rise and fall, late
set pins 0
set sinks 0
set worst_pin ""
set worst_slew -1
set worst_sink ""
set worst_sink_slew -1
set over {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr pins
  set name [get_full_name $pin]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  set slew [expr {max($rise, $fall)}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[get_property $pin direction] eq "input" && ![regexp {^(BUF|HB|INV|CKINV|ICG)} $cell]} {
    incr sinks
    if {$slew > $worst_sink_slew} {
      set worst_sink_slew $slew
      set worst_sink $name
    }
  }
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $limits $clock_name]} continue
    foreach edge {rise fall} {
      if {[dict exists $limits $clock_name $edge] && [set $edge] > [dict get $limits $clock_name $edge]} {
        lappend over [list [set $edge] $name $edge $clock_name [dict get $limits $clock_name $edge]]
      }
    }
  }
}
if {$pins == 0} {
  stop "no pin carries a clock"
}
say "pins $pins sinks $sinks"
say [format "worst pin %s %.2f" $worst_pin $worst_slew]
say [format "worst sink %s %.2f" $worst_sink $worst_sink_slew]
set shown 0
foreach item [lsort -real -decreasing -index 0 $over] {
  if {$shown == 10} break
  lassign $item slew name edge clock limit
  say [format "over %s %s %.2f limit %s clock %s" $name $edge $slew $limit $clock]
  incr shown
}
set over_pins {}
foreach item $over {
  dict set over_pins [lindex $item 1] 1
}
say "result over [dict size $over_pins]"
say "done"
exit 0
