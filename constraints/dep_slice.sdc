# dep_slice constraints of both modes

# Slice port budgets. Every functional slice port is registered next to its
# pin, and the core drives and receives it from the wire stage registers right
# above the slice. The core side of such a path is a clock-to-output of about
# 60 ps at SS and a buffered wire of at most about 50 um in the top strip, so
# well under 200 ps. Each side is given half of the period: 450 ps outside, and
# 450 ps less 27 ps of uncertainty inside. Both minima are 0, because the two
# registers share the clock edge and every wire has a positive delay. In shift
# mode every port gets half of the 10 ns shift cycle in the same way.
set period [expr {$mode eq "func" ? 900 : 10000}]
set outside [expr {$period / 2}]

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Widen the derate of the SRAMs, which have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Test pins. The flow leaves them free (test_pins_free), so that the scan
# enable gets a buffer tree and the shift paths get hold repair.
set test_level [expr {$mode eq "func" ? 0 : 1}]
if {![info exists test_pins_free] || !$test_pins_free} {
  # Scan enable is 0 in func and 1 in shift
  set_case_analysis $test_level [get_ports scan_en]
  # Test mode is 0 in func and 1 in shift
  set_case_analysis $test_level [get_ports test_mode]
}

# Drivers and loads
set_port_environment
set core_clock [at_mean_arrival clk]

# Sample stream
set_input_delay {*}$core_clock -max $outside [get_ports {in_valid in_data[*] in_first in_bad}]
set_input_delay {*}$core_clock -min 0 [get_ports {in_valid in_data[*] in_first in_bad}]

# View references
set_input_delay {*}$core_clock -max $outside [get_ports {ref_low[*] ref_high[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {ref_low[*] ref_high[*]}]

# Reset and run
set_input_delay {*}$core_clock -max $outside [get_ports {rst_n run}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n run}]

# Map port
set_input_delay {*}$core_clock -max $outside [get_ports {map_req map_we map_error_clear map_addr[*] map_wdata[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {map_req map_we map_error_clear map_addr[*] map_wdata[*]}]
set_output_delay {*}$core_clock -max $outside [get_ports {map_ack map_rdata[*] map_error}]
set_output_delay {*}$core_clock -min 0 [get_ports {map_ack map_rdata[*] map_error}]

# Basis stream
set_output_delay {*}$core_clock -max $outside [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_valid out_data[*]}]

# Test pins in the flow. The scan enable changes only between shift and
# capture cycles, which run at the 10 ns shift period, so its tree gets the
# whole core clock period.
if {[info exists test_pins_free] && $test_pins_free} {
  set_input_delay {*}$core_clock -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]
}

# Scan chains
set_input_delay {*}$core_clock -max $outside [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
