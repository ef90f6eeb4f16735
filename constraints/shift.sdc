# Scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name rx_clk -period 40.0 [get_ports rx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# Test mode bypasses the reset synchronizers so that the reset pins reach every flop.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high, so every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# Scan ports
# Each chain runs on one clock, chosen at stitching, so every scan port is timed against both.
set_input_delay {*}$core -max 10.0 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0.0 [get_ports scan_in[*]]
set_input_delay {*}$receiver -max 10.0 -add_delay [get_ports scan_in[*]]
set_input_delay {*}$receiver -min 0.0 -add_delay [get_ports scan_in[*]]
set_output_delay {*}$core -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]
set_output_delay {*}$receiver -max 10.0 -add_delay [get_ports scan_out[*]]
set_output_delay {*}$receiver -min 0.0 -add_delay [get_ports scan_out[*]]
