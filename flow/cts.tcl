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
build_clock_trees -sink_clustering_size 8
set ::clock_tree_built 1

# Roots beside their ports
# The builder puts a tree's root buffer at the middle of its sinks, and the wire
# from the port to it is driven by no cell. On C0 layout 3 clk's root stood 879 um
# from the port, and that wire broke the antenna rule on Metal5 (ratio 264.94
# against 200); A0's stood 159 um away and passed. A root that is its port's
# only load and stands farther than 200 um from it is moved beside the port, so that its own output carries the long wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_reach [expr {200 * $dbu}]
foreach clock {clk rx_clk} {
  set port [$block findBTerm $clock]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set loads [lmap iterm [[$port getNet] getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    puts "cts: the $clock port drives [llength $loads] pins, and no root is moved"
    continue
  }
  set root [[lindex $loads 0] getInst]
  set box [$root getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  puts [format "cts: %s root %s stands %.0f um from its port" $clock [$root getName] [expr {double($distance) / $dbu}]]
  if {$distance > $root_reach} {
    $root setLocation [expr {$pin_x - [$box dx] / 2}] [expr {$pin_y - [$box dy] / 2}]
    puts "cts: moved $clock's root beside its port"
  }
}

# Leaf buffers beside their sinks
# The tree builder leaves about 220 leaf buffers, most of them the source select's,
# up to 450 um from their registers, out in the channels, and the routed leaf wires
# then pass 150 ps of clock slew at the typical corner. A leaf buffer that stands
# farther than 100 um from the middle of its registers is moved there, into the
# group that most of them belong to, so that the repairs keep it there.
set leaf_reach [expr {100 * $dbu}]
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [lsearch -inline -exact -index 1 [lmap iterm [$inst getITerms] {list $iterm [$iterm getIoType]}] OUTPUT]
  if {$output eq "" || [[lindex $output 0] getNet] eq "NULL"} {
    continue
  }
  set sinks {}
  set macro_leaf 0
  foreach iterm [[[lindex $output 0] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks [$iterm getInst]
      set macro_leaf [expr {$macro_leaf || [[[$iterm getInst] getMaster] isBlock]}]
    }
  }
  if {![llength $sinks] || $macro_leaf} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set box [$sink getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set middle_x [expr {$sum_x / [llength $sinks]}]
  set middle_y [expr {$sum_y / [llength $sinks]}]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle_x) + abs(([$box yMin] + [$box yMax]) / 2 - $middle_y)}]
  if {$distance <= $leaf_reach} {
    continue
  }
  $inst setLocation [expr {$middle_x - [$box dx] / 2}] [expr {$middle_y - [$box dy] / 2}]
  set groups [lmap sink $sinks {expr {[$sink getGroup] ne "NULL" ? [[$sink getGroup] getName] : [continue]}}]
  if {[llength $groups] * 2 > [llength $sinks] && [$inst getGroup] eq "NULL"} {
    [$block findGroup [lindex [lsort $groups] [expr {[llength $groups] / 2}]]] addInst $inst
  }
  incr moved_leaves
}
puts "cts: moved $moved_leaves leaf buffers beside their registers"
detailed_placement
check_placement

# Port budgets now count from the mean arrival at the registers.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency -clocks clk
report_clock_latency -clocks rx_clk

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
