# dep_core placement repair

# Repair setup on the placed cells, then legalize what moved
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
