# Synthesis of one level. Words are pairs: top, out, sdc, sdc_dir, files, parameters, resets, libs, lefs,
# dont_use, threads.

set top [dict get $argv top]
set out [dict get $argv out]
file mkdir $out

# Libraries, macros last
read_liberty -dont_use [dict get $argv dont_use] {*}[dict get $argv libs]
read_lef {*}[dict get $argv lefs]
set_thread_count [dict get $argv threads]

# Registers keep their names, polarity and twins, so the register check and equivalence can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Cells are grouped by module for counting by unit; logic is still optimised across the borders.
set_keep_hierarchy -all -across

# Design
set rtl_options {}
foreach parameter [dict get $argv parameters] {
    lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}[dict get $argv files]
set_reset_inputs [dict get $argv resets]
read_sdc -read_dir [dict get $argv sdc_dir] [dict get $argv sdc]

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt

write_register_record $out/registers.tsv
write_netlist $out/$top.v
