# Functional mode

# Clocks
create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.1875 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name rx_clk -period 8.0 [get_ports rx_clk]
set_clock_uncertainty -setup 0.24 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# Test mode is off, so the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low, so flops take functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

source /opt/signoff/sdc.tcl

# clk: timing input
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2.2 [get_ports tim_*]
set_input_delay {*}$core -min 0.0 [get_ports tim_*]

# clk: veto output
set_output_delay {*}$core -max 2.5 [get_ports veto_*]
set_output_delay {*}$core -min 0.0 [get_ports veto_*]

# rx_clk: record inputs
set receiver [at_mean_arrival rx_clk]
set_input_delay {*}$receiver -max 4.0 [get_ports {rec*_tdata[*] rec*_tvalid rec*_tlast}]
set_input_delay {*}$receiver -min 0.0 [get_ports {rec*_tdata[*] rec*_tvalid rec*_tlast}]
set_output_delay {*}$receiver -max 3.6 [get_ports rec*_tready]
set_output_delay {*}$receiver -min 0.0 [get_ports rec*_tready]

# rx_clk: readback output
set_output_delay {*}$receiver -max 3.6 [get_ports {rbk_tdata[*] rbk_tvalid rbk_tlast}]
set_output_delay {*}$receiver -min 0.0 [get_ports {rbk_tdata[*] rbk_tvalid rbk_tlast}]
set_input_delay {*}$receiver -max 4.0 [get_ports rbk_tready]
set_input_delay {*}$receiver -min 0.0 [get_ports rbk_tready]

# Scan ports
# With scan_en low no flop selects its scan input and nothing samples scan_out, so both are bounded like
# asynchronous pins. Shift mode times them against the clocks.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports scan_in[*]]
set_max_delay $crossing_delay -ignore_clock_latency -to [get_ports scan_out[*]]
# scan_in has no clock in this mode, hence no hold relation.
set_false_path -hold -from [get_ports scan_in[*]]
