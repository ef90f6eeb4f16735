# Layer capacity
# Metal2 and Metal3 keep 65% and 50% of their tracks for the cells' pins and short
# hops, as the detailed router needs. Over the macro block and in the cell-free
# channel mouths only the small cut applies. The source select band stands at a
# density of 0.2, so its cells need fewer tracks and it keeps 40% of Metal2 and
# 30% of Metal3. A region's cut adds to its layer's, so the layers get the cut of
# the block and the regions the rest.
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
# The band is cut as one box west of the mouths' soft blockages, and as boxes
# between the mouths only in the column beside the strips. Cut as a box at each
# mouth's level instead, each a gcell short of its top, it kept one uncut gcell
# row across the whole band at each mouth's edges, and the global route drew the
# band's wires into those rows and overflowed beside them.
set select_band {}
set below 0.0
set mouth_west $block_west
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend mouths [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box yMax] / double($dbu)}]]
    set mouth_west [expr {min($mouth_west, [$box xMin] / double($dbu))}]
  }
}
lappend select_band [list $band_west 0.0 $mouth_west $block_top]
foreach mouth [lsort -real -index 1 $mouths] {
  lassign $mouth west bottom top
  lappend select_band [list $mouth_west $below $block_west $bottom]
  set below $top
}
lappend select_band [list $mouth_west $below $block_west $block_top]

# Regions on the gcell grid
# The router cuts every gcell that a region touches, so where two regions meet,
# a row of gcells is cut twice: the band's west edge and the rows beside each
# channel mouth overflowed so. Each box is snapped to the 7.2 um gcells from the
# die's origin and stops one gcell short of its top, where the next region starts.
set gcell 7.2
proc on_gcells {box} {
  set snapped [lmap value $box {expr {round($value / $::gcell) * $::gcell}}]
  lassign $snapped x0 y0 x1 y1
  set x1 [expr {min($x1, $::width)}]
  set y1 [expr {min($y1, $::height) - $::gcell}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list $x0 $y0 [expr {$x1 - 0.001}] [expr {$y1 - 0.001}]]
}

set_routing_layers -signal Metal1-Metal5
set block_cut 0.2
foreach {layer cut band_cut} {Metal2 0.65 0.4 Metal3 0.5 0.3} {
  set_global_routing_layer_adjustment $layer $block_cut
  foreach box $around_block {
    set_global_routing_region_adjustment [on_gcells $box] -layer $layer \
      -adjustment [expr {1 - (1 - $cut) / (1 - $block_cut)}]
  }
  foreach box [lmap box $select_band {expr {[llength [set snapped [on_gcells $box]]] ? $snapped : [continue]}}] {
    set_global_routing_region_adjustment $box -layer $layer -adjustment [expr {1 - (1 - $band_cut) / (1 - $block_cut)}]
  }
}

# Metal1 over the rows
# The rows' rails and the cells' pins take Metal1, so it keeps 90% of its tracks
# over rows outside the macro block and 60% over the channels' rows, which hold
# the bank controllers at a low density. Where no row stands (channel mouths, the
# column gap, the strip above the block, the margins) it takes the block's cut.
# Cut by region boxes over the whole core, it overflowed in the last gcells of
# each channel's cleared mouth, where the pins' wires run to the first rows.
set_global_routing_layer_adjustment Metal1 $block_cut
# The soft blockages west of the channel mouths hold rows but next to no cells (14
# logic cells in the four on layout 10), so Metal1 there loses only the rails, and
# the rows are cut out of them here. Counted as rows, they cut Metal1 at the
# block's west face, where every wire of the channel leaves it.
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set cut [$blockage getBBox]
    if {![$blockage isSoft] || [$box yMin] < [$cut yMin] || [$box yMax] > [$cut yMax]} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 <= [$cut xMin] || $x0 >= [$cut xMax]} {
        lappend kept $span
        continue
      }
      if {$x0 < [$cut xMin]} {
        lappend kept [list $x0 [$cut xMin]]
      }
      if {$x1 > [$cut xMax]} {
        lappend kept [list [$cut xMax] $x1]
      }
    }
    set spans $kept
  }
  foreach span $spans {
    lappend pieces [list {*}$span [$box yMin] [$box yMax]]
  }
}
set row_boxes {}
set current {}
foreach piece [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $pieces]]] {
  lassign $piece x0 x1 y0 y1
  if {[llength $current] && [lrange $current 0 1] eq [list $x0 $x1] && [lindex $current 3] == $y0} {
    lset current 3 $y1
  } else {
    if {[llength $current]} {
      lappend row_boxes $current
    }
    set current $piece
  }
}
lappend row_boxes $current
foreach box $row_boxes {
  lassign $box x0 x1 y0 y1
  set snapped [on_gcells [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]]
  if {[llength $snapped] == 0} {
    continue
  }
  set in_block [expr {$x0 >= $block_west * $dbu && $y1 <= $block_top * $dbu}]
  set cut [expr {$in_block ? 0.6 : 0.9}]
  set_global_routing_region_adjustment $snapped -layer Metal1 -adjustment [expr {1 - (1 - $cut) / (1 - $block_cut)}]
}
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Strip above the block
# The strip between the macro block and the notch is the veto outputs' only way to
# their pins near the inner corner. East of the veto rows it is closed to wires
# along it on the layers that run that way. Left open, the global route took the
# read bus of channel 3's east banks (about 110 nets) up the column gap and along
# the strip into the inner corner, which overflowed on Metal3 and Metal5 in every
# run, rather than over the strips on Metal5, which had room. The box reaches a
# gcell past the notch's edge, so that the strip's top gcell row is closed too.
set strip_east 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $block_top * $dbu && [$box xMin] < $block_west * $dbu && [$box xMax] > $block_west * $dbu} {
    set strip_east [expr {max($strip_east, [$box xMax] / double($dbu))}]
  }
}
if {$strip_east == 0} {
  error "no rows of the veto outputs above the macro block"
}
foreach layer {Metal1 Metal3 Metal5} {
  set_global_routing_region_adjustment \
    [on_gcells [list [expr {$strip_east + $gcell / 2}] $block_top $width [expr {$height / 2 + $gcell}]]] \
    -layer $layer -adjustment 0.9
}
