# Port environment and crossings shared by both modes

# Environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {clk rst_n rx_clk rx_rst_n tim_* veto_* test_mode scan_en scan_in[*] scan_out[*]}]
set_load 0.030 [get_ports {rec* rbk_*}]
set_max_fanout 8 [current_design]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Crossings from rx_clk to clk
set crossing_delay 6.25
set record_sources [get_cells {u_rec_fifo*/wr_ptr_gray_q* u_rec_fifo*/mem_q*}]
# The record FIFOs' write pointers cross in Gray code, one bit changing per write, and a word is read only after the
# pointer that covers it has passed the three-stage synchronizer. We bound each path to one core period instead of timing it.
set_max_delay $crossing_delay -ignore_clock_latency -from $record_sources -to [get_clocks clk]
# Neither clock samples the other's launch edge, so these crossings have no hold relation.
set_false_path -hold -from $record_sources -to [get_clocks clk]

set readback_return [get_cells u_rbk_fifo/rd_ptr_gray_q*]
# The readback FIFO's read pointer returns to clk in Gray code through a three-stage synchronizer, bounded to one core period.
set_max_delay $crossing_delay -ignore_clock_latency -from $readback_return -to [get_clocks clk]
# No hold relation between the two clocks.
set_false_path -hold -from $readback_return -to [get_clocks clk]

# Crossings from clk to rx_clk
set readback_sources [get_cells {u_rbk_fifo/wr_ptr_gray_q* u_rbk_fifo/mem_q*}]
# The readback FIFO's write pointer crosses in Gray code, and a word is read only after the pointer that covers it has
# passed the three-stage synchronizer, so each path is bounded to one core period.
set_max_delay $crossing_delay -ignore_clock_latency -from $readback_sources -to [get_clocks rx_clk]
# No hold relation between the two clocks.
set_false_path -hold -from $readback_sources -to [get_clocks rx_clk]

set record_return [get_cells u_rec_fifo*/rd_ptr_gray_q*]
# The record FIFOs' read pointers return to rx_clk in Gray code through three-stage synchronizers, bounded to one core period.
set_max_delay $crossing_delay -ignore_clock_latency -from $record_return -to [get_clocks rx_clk]
# No hold relation between the two clocks.
set_false_path -hold -from $record_return -to [get_clocks rx_clk]

# Asynchronous reset inputs
set reset_inputs [get_ports {rst_n rx_rst_n}]
# Both resets assert asynchronously. Each is released through reset synchronizers and is carried into the other domain
# through a synchronizer, so its paths are bounded rather than timed.
set_max_delay $crossing_delay -ignore_clock_latency -from $reset_inputs
# The resets have no clock, hence no hold relation.
set_false_path -hold -from $reset_inputs
