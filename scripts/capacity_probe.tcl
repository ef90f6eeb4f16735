# Capacity probe: the global route's capacity model on its own
# Routes a single two-pin net of the placed design under the flow's capacity cuts,
# so that the congestion map shows, in each gcell and layer, what the cuts, the
# macros, the grid and the cells' own shapes take, next to no wire among it.
# scripts/capacity_lines.py reads that map for lines of gcells that lose far more
# than their neighbours. Run by the router with the flow's environment (FLOW_RESULTS,
# FLOW_THREADS, FLOW_SDC, PDK_ROOT); CHECK_OUT names the map it writes, and CHECK_WALLS
# the list of walls that the model cuts on purpose.

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $results/6_stitch.odb
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] .. flow capacity.tcl]

# The first two-pin signal net by name, so that the probe repeats exactly.
set names [lsort [lmap net [$block getNets] {
  expr {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2 ? [$net getName] : [continue]}
}]]
if {[llength $names] == 0} {
  error "capacity probe: no two-pin net"
}
set_nets_to_route [lindex $names 0]
global_route -allow_congestion
write_congestion_map $::env(CHECK_OUT)
puts "capacity probe: routed [lindex $names 0] alone, map in $::env(CHECK_OUT)"

# Walls that the capacity model means, such as the gap gate, for the line check
set walls [open $::env(CHECK_WALLS) w]
foreach wall $capacity_walls {
  puts $walls $wall
}
close $walls
puts "capacity probe: [llength $capacity_walls] walls of the model in $::env(CHECK_WALLS)"
