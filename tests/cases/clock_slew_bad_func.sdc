# dep_slice functional mode with a clock-path slew limit no tree can meet

source constraints/dep_slice_func.sdc

# Hold every clock pin to 10 ps, under the output slew of any kit clock buffer
set_max_transition -clock_path 10 [get_clocks clk]
