source [file join [file dirname [info script]] setup.tcl]

read_db $results/6_stitch.odb
read_sdc $::env(FLOW_SDC)
apply_sram_clock_lead
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

set report [open $results/report_place.txt w]

# Setup by path group
# Clocks are ideal before the tree. Derates and uncertainty are the constraints' own.
foreach group [lsort [sta::path_group_names]] {
  set ends [find_timing_paths -path_delay max -path_group [list $group] -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
  if {[llength $worst] == 0} {
    continue
  }
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set line [format "setup %-14s worst slack %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
    "\"$group\"" [get_property [lindex $worst 0] slack] $total [llength $ends]]
  puts $line
  puts $report $line
}

# Worst paths
foreach group [lsort [sta::path_group_names]] {
  report_checks -path_delay max -path_group [list $group] -format full_clock -fields {slew capacitance fanout} \
    > $results/report_place_[string map {" " _} $group].txt
}
report_checks -path_delay max -group_path_count 5 -format end > $results/report_place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/report_place_limits.txt
close $report
