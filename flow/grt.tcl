source [file join [file dirname [info script]] setup.tcl]

read_db $results/6_stitch.odb
read_sdc $::env(FLOW_SDC)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# Layer capacity
# Metal2 and Metal3 keep 65% and 50% of their tracks for the cells' pins and short
# hops, as the detailed router needs, except over the macro block and at its
# channel mouths. The channels and the column gap carry the read bus of sixteen
# banks across on Metal3 and Metal5 and up to the Metal5 over the strips, with only
# the bank controllers' pins below, and the mouths, which the soft blockages keep
# free of cells, lead it out. A region's cut adds to its layer's, so the layers get
# the small cut and the regions around the block and the mouths the rest. Metal1
# holds the rails and the cells' pins and is used only where nothing else reaches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_west 1e12
set block_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    set block_west [expr {min($block_west, [$box xMin] / double($dbu))}]
    set block_top [expr {max($block_top, [$box yMax] / double($dbu))}]
  }
}
set mouths {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend mouths [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box yMax] / double($dbu)}]]
  }
}
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set mouth_west [tcl::mathfunc::min $block_west {*}[lmap mouth $mouths {lindex $mouth 0}]]
set around_block [list [list 0 0 $mouth_west $height] [list $block_west $block_top $width $height]]
set below 0.0
foreach mouth [lsort -real -index 1 $mouths] {
  lassign $mouth west bottom top
  lappend around_block [list $mouth_west $below $block_west $bottom]
  set below $top
}
lappend around_block [list $mouth_west $below $block_west $height]

set_routing_layers -signal Metal1-Metal5
set block_cut 0.2
set_global_routing_layer_adjustment Metal1 0.9
foreach {layer cut} {Metal2 0.65 Metal3 0.5} {
  set_global_routing_layer_adjustment $layer $block_cut
  foreach box $around_block {
    set_global_routing_region_adjustment $box -layer $layer -adjustment [expr {1 - (1 - $cut) / (1 - $block_cut)}]
  }
}
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -allow_congestion -congestion_report_file $results/7_grt_congestion.rpt -verbose
write_guides $results/7_grt.guide

# Congestion map
# Capacity and usage of every gcell on each layer, for the picture, which is drawn
# by a tool that cannot read this database.
set grid [[ord::get_db_block] getGCellGrid]
set layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} {[ord::get_db_tech] findLayer $name}]
set map [open $results/7_grt_congestion.map w]
puts $map "Metal1 Metal2 Metal3 Metal4 Metal5"
for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
  for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
    set line "$x $y"
    foreach layer $layers {
      append line " [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]"
    }
    puts $map $line
  }
}
close $map

estimate_parasitics -global_routing
report_wns
report_tns

write_stage 7_grt
