set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $results/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
use_extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

source [file join [file dirname [info script]] capacity.tcl]

# Global route and repair
global_route -allow_congestion -congestion_iterations 200 -congestion_report_file $results/9_route_congestion.rpt -verbose
write_congestion_map $results/9_route_congestion.map
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $results/9_route_congestion_repaired.rpt

# Setup and hold again
# Hold buffers and the rerouted nets cost setup slack, on the reset nets most,
# and that setup repair costs some hold slack back.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# Detailed route
# The router cures antenna violations at its end, with diodes where bridges
# cannot serve.
detailed_route -output_drc $results/9_route_drc.rpt -verbose 1
check_routed_wires

write_stage 9_route
