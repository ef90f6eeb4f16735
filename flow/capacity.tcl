# Layer capacity
# Metal2 and Metal3 keep 65% and 50% of their tracks for the cells' pins and short
# hops, as the detailed router needs, and Metal1 keeps 90%. Over the macro block
# and in the cell-free channel mouths only the small cut applies. The source select
# band stands at a density of 0.2, so its cells need fewer tracks and it keeps
# 40% of Metal2 and 30% of Metal3. Inside the block Metal1 keeps 60%, since the
# channels hold only the bank controllers at low density. A region's cut adds to
# its layer's, so the layers get the cut of the block and the regions the rest.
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
set region [$block findRegion source_select]
set band [lindex [$region getBoundaries] 0]
set band_west [expr {[$band xMin] / double($dbu)}]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set around_block [list [list 0 0 $band_west $height] [list $band_west $block_top $width $height]]

# The mouths of the channels hold no cells, so they keep the block's small cut.
set select_band {}
set below 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend mouths [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach mouth [lsort -real -index 1 $mouths] {
  lassign $mouth mouth_west bottom top
  lappend select_band [list $band_west $below $block_west $bottom] [list $band_west $bottom $mouth_west $top]
  set below $top
}
lappend select_band [list $band_west $below $block_west $block_top]

set_routing_layers -signal Metal1-Metal5
set block_cut 0.2
set block_cut_metal1 0.6
foreach {layer cut band_cut} {Metal1 0.9 0.9 Metal2 0.65 0.4 Metal3 0.5 0.3} {
  set inside [expr {$layer eq "Metal1" ? $block_cut_metal1 : $block_cut}]
  set_global_routing_layer_adjustment $layer $inside
  foreach box $around_block {
    set_global_routing_region_adjustment $box -layer $layer -adjustment [expr {1 - (1 - $cut) / (1 - $inside)}]
  }
  foreach box $select_band {
    set_global_routing_region_adjustment $box -layer $layer -adjustment [expr {1 - (1 - $band_cut) / (1 - $inside)}]
  }
}
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
