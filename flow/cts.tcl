set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $results/6_stitch.odb
read_sdc $::env(FLOW_SDC)
apply_sram_clock_lead
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Scan enable tree
# The spare flops joined scan_en at its port, past the fanout limit, so the
# electrical repair builds that part of its tree again.
estimate_parasitics -placement
repair_design

# Clock trees
# Leaves drive eight pins at most, the kit's fanout limit. The ideal latency on
# the SRAM clock pins is built as skew, which gives them their own early branch.
clock_tree_synthesis -latency_as_skew -sink_clustering_size 8
set ::clock_tree_built 1

# Port budgets now count from the mean arrival at the registers.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_latency -clock rx_clk

# Repair at both corners
# Hold into the SRAMs needs a margin of 0.1 ns at the fast corner, where the
# placed estimates read shorter than the routed wires.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

write_stage 8_cts
