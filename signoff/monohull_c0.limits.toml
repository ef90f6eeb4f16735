# Monohull-SVC revision C0 sign-off limits: the specification's targets, and its power target
kind = "block"
kit = "ihp-sg13g2"
cells = 230000                      # ceiling: twice the planned size of about 115,000 cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_delay_ns = 6.25                 # crossings and asynchronous inputs: one core clock period

# Clocks: functional mode first, scan shift after
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25                    # 160 MHz at slow, 1.08 V, 125 C
uncertainty_ns = [0.05, 0.1875]     # hold 50 ps, setup 3%

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 8.0                     # 125 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                    # scan shift 25 MHz
uncertainty_ns = [0.05, 1.2]

# Ports: notch interfaces on clk, west interfaces on rx_clk, scan in shift
[[timing.port]]
name = "tim_*"
modes = ["func"]
input_ns = [0.0, 2.2]
load_ff = 20

[[timing.port]]
name = "veto_*"
modes = ["func"]
output_ns = [0.0, 2.5]
load_ff = 20

[[timing.port]]
name = "rec*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.6]
load_ff = 30

[[timing.port]]
name = "rbk_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.6]
load_ff = 30

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency from the bench's workload run
[[goal]]
figure = "bench_shot_interval_cycles"
max = 32

[[goal]]
figure = "bench_veto_latency_cycles"
max = 32

# Outline at RTL freeze: 3,905,595 um2 of instances fill the L-shaped core to 62%
# (6,299,347 um2), which with 10 um margins is a box of about 8.57 mm2
[[goal]]
figure = "die_area_um2"
max = 8570000

# Power on the workload run: at most 110 mW, 30% below the 157.4 mW of A0 and B0
[[goal]]
figure = "power_mw"
max = 110
