source [file join [file dirname [info script]] setup.tcl]

read_db $results/6_stitch.odb
read_sdc $::env(FLOW_SDC)
# The timing-driven route weights each net by its slack. Without the SRAM clock
# lead the read data paths showed up to 0.9 ns of false setup misses, and their
# nets kept to their shortest ways through the channels.
apply_sram_clock_lead
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

source [file join [file dirname [info script]] capacity.tcl]

# The default of 50 rounds of rerouting stopped with gcells still over.
global_route -allow_congestion -congestion_iterations 200 -congestion_report_file $results/7_grt_congestion.rpt -verbose
write_guides $results/7_grt.guide
write_verilog $results/7_grt.v

# Congestion map
write_congestion_map $results/7_grt_congestion.map

estimate_parasitics -global_routing
report_wns
report_tns

write_stage 7_grt
