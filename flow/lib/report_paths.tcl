# Worst paths of a placed level

source $::env(FLOW_LIB)/load.tcl
load_level $::env(DATABASE)
set report $::env(REPORT)

# Summary of the worst setup paths, one for each endpoint
set handle [open $report w]
puts $handle "Worst setup paths of $::env(DESIGN_NAME) at [file tail $::env(DATABASE)], SS, OCV and uncertainty"
puts $handle [format "WNS %.1f ps, TNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $handle ""
puts $handle [format "%4s %9s %6s  %-60s %s" path slack points startpoint endpoint]
set index 0
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  incr index
  puts $handle [format "%4d %9.1f %6d  %-60s %s" $index [get_property $path slack] \
    [llength [get_property $path points]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
puts $handle ""

# Violations by register: each failing endpoint under its register's RTL
# name, without bit index and cell suffix
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [get_property $path endpoint]]
  regsub {/[A-Za-z0-9_]+$} $name {} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]$} $name {} name
  set slack [get_property $path slack]
  if {[dict exists $groups $name]} {
    lassign [dict get $groups $name] count worst
    dict set groups $name [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $name [list 1 $slack]
  }
}
puts $handle "Failing endpoints by register"
puts $handle [format "%9s %6s  %s" worst count register]
foreach name [lsort -command {apply {{a b} {
    upvar groups groups
    expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}}}} [dict keys $groups]] {
  lassign [dict get $groups $name] count worst
  puts $handle [format "%9.1f %6d  %s" $worst $count $name]
}
puts $handle ""
close $handle

# Every stage of those paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report
puts "report: [llength $paths] paths in $report"
