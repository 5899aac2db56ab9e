# Common constraints

# Units of the kit's Liberty
set_units -time ps -capacitance fF

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Apply the board's driver and load to every port. A timing model is written
# without the drivers, because write_timing_model would fold the clock port's
# driver into every arc of the model.
proc set_port_environment {} {
  if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  }
  set_load 5 [all_outputs]
}
