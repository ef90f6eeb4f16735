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
# The tester holds both resets released while it shifts, since a reset would clear the chains.
set_case_analysis 1 [get_ports {rst_n rx_rst_n}]

source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set receiver [at_mean_arrival rx_clk]

# Scan ports
# Each chain runs on one clock, and its ports are timed against that clock alone
# (scan chains by clock).
source [file join [file dirname [info script]] scan.tcl]
foreach clock {clk rx_clk} launch [list $core $receiver] {
  set_input_delay {*}$launch -max 10.0 [get_ports [scan_port_names scan_in $clock]]
  set_input_delay {*}$launch -min 0.0 [get_ports [scan_port_names scan_in $clock]]
  set_output_delay {*}$launch -max 10.0 [get_ports [scan_port_names scan_out $clock]]
  set_output_delay {*}$launch -min 0.0 [get_ports [scan_port_names scan_out $clock]]
}

# Functional ports
# In scan shift every flop takes its scan input, so the functional inputs reach no flop and the functional outputs
# carry shift data that nothing samples. We bound them like asynchronous pins. Their budgets apply in functional mode.
set functional_inputs [get_ports {tim_* rec*_tdata[*] rec*_tvalid rec*_tlast rbk_tready}]
set functional_outputs [get_ports {veto_* rec*_tready rbk_tdata[*] rbk_tvalid rbk_tlast}]
set_max_delay $crossing_delay -ignore_clock_latency -from $functional_inputs
set_max_delay $crossing_delay -ignore_clock_latency -to $functional_outputs
# These inputs have no clock in this mode, hence no hold relation.
set_false_path -hold -from $functional_inputs
