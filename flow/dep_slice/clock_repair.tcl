# dep_slice timing repair after the clock tree

# Split the branches of the tree with late leaves, because the registers at
# the ports must be clocked within 45 ps of the registers' mean. Branches of
# at most 8 leaves stay whole: each split loads the net above with one more
# buffer and makes that net's other branches later. The branch buffers stay
# 3.5 um clear of the SRAMs: their 2 um halo and then more than a row.
set_propagated_clock [all_clocks]
split_late_branches 20e-12 8 3.5

# Hang the SRAM clock pins on the register tree ahead of the flops. The SRAMs
# need about 50 ps of hold on their inputs, and an early clock gives it
# without chains of hold buffers.
attach_macro_clocks $::sram_clocks clk [expr {$::env(SRAM_CLOCK_LEAD) * 1e-12}] BUFx4f_ASAP7_75t_L

# Read the SDC again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
