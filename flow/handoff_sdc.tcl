# Constraints of one mode as they apply to the built block

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
read_db $::env(HANDOFF_DB)

# The port delays count from the clock tree's mean arrival, which the constraints
# find only once the tree is built. The file written names the reference
# registers, so it needs no helper.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_OUT)
