# dep_core functional mode with the whole core clock period lost to uncertainty

source constraints/dep_core_func.sdc

# Leave no setup margin on the core clock, so that every register path fails
set_clock_uncertainty -setup 900 [get_clocks clk]
