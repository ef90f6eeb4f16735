# Layer capacity
# Metal2 and Metal3 keep 50% and 60% of their tracks over the logic rows, for the
# cells' pins and short hops. The detailed route of layout 10 used up to 51% of
# Metal2 and 65% of Metal3 there in 99 of 100 gcells, and at 35% and 50% the
# global route left overflow in the veto groups' logic that it did not clear
# before it ended. The source select band
# stands at a density of 0.2, so its cells need fewer tracks and it keeps 60% of
# Metal2 and 70% of Metal3. The channels' rows, which hold the bank controllers at
# about a third of their sites, keep 80% of Metal2 and Metal3. Where no cell
# stands (channel mouths, the column gap, the strip above the block, over the
# strips) and on Metal4 and Metal5 everywhere, a 10% share is kept back. The
# detailed route of layout 12 filled those parts to 97 to 100% of Metal3 and
# Metal5 in the channels and mouths, and of Metal2 and Metal4 in the gap, with
# no marker there. A region's cut adds to its layer's, so the layers get that
# 10% and the regions the rest.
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
# The router cuts whole gcells. A gcell that a region covers from its lower or left
# edge counts as part covered, and the router then keeps the region's share of it
# instead of taking it away: with the layer at 0.2 and a region at 0.375 such a
# gcell kept 1 Metal3 track of 17 where the region's inside kept 8, and a region
# whose box reached the die's top or bottom edge did the same along its far side.
# These lines ran along the band's and the rows' edges, at x 1166 and 1598 um and
# beside each channel mouth, where earlier layouts overflowed. Each box therefore
# starts 1 nm before its first gcell, so that the gcell before it is the part
# covered one (by 1 nm, which costs it a track at most), ends on a gcell edge, and
# is cut into pieces so that a gcell row or column at the die's edge stands apart.
# A route with one net alone, which leaves only these cuts in the map, showed no
# such line afterwards (runs/floorplan-capacity.rst).
set gcell 7.2
proc on_gcells {box} {
  set g $::gcell
  set snapped [lmap value $box {expr {round($value / $g) * $g}}]
  lassign $snapped x0 y0 x1 y1
  set x1 [expr {min($x1, $::width)}]
  set y1 [expr {min($y1, $::height)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  set x_last [expr {(floor($::width / $g) - 1) * $g}]
  set y_last [expr {(floor($::height / $g) - 1) * $g}]
  set xs [list $x0]
  if {$x0 == 0 && $x1 > $g} {
    lappend xs $g
  }
  if {$x1 >= $::width && $x_last > [lindex $xs end]} {
    lappend xs $x_last
  }
  lappend xs $x1
  set ys [list $y0]
  if {$y0 == 0 && $y1 > $g} {
    lappend ys $g
  }
  if {$y1 >= $::height && $y_last > [lindex $ys end]} {
    lappend ys $y_last
  }
  lappend ys $y1
  set pieces {}
  foreach a0 [lrange $xs 0 end-1] a1 [lrange $xs 1 end] {
    foreach b0 [lrange $ys 0 end-1] b1 [lrange $ys 1 end] {
      lappend pieces [list [expr {$a0 > 0 ? $a0 - 0.001 : 0}] [expr {$b0 > 0 ? $b0 - 0.001 : 0}] $a1 $b1]
    }
  }
  return $pieces
}

proc cut_region {box layer adjustment} {
  foreach piece [on_gcells $box] {
    set_global_routing_region_adjustment $piece -layer $layer -adjustment $adjustment
  }
}

set_routing_layers -signal Metal1-Metal5
set block_cut 0.1
foreach {layer cut band_cut} {Metal2 0.5 0.4 Metal3 0.4 0.3} {
  set_global_routing_layer_adjustment $layer $block_cut
  foreach box $around_block {
    cut_region $box $layer [expr {1 - (1 - $cut) / (1 - $block_cut)}]
  }
  foreach box $select_band {
    cut_region $box $layer [expr {1 - (1 - $band_cut) / (1 - $block_cut)}]
  }
}
set_global_routing_layer_adjustment Metal1 $block_cut

# Channel rows and Metal1
# The router itself takes Metal1 away over the rows, where the cells' pins and
# obstructions and the rails stand: a route with one net alone left 16 to 17 of
# 17 Metal1 tracks used over the logic rows and all 17 over the channels' rows,
# with or without a cut of its own there. A cut on top of that only counted them
# twice, so Metal1 takes the 10% share alone and rows need no Metal1 region. The
# channels' rows, merged into boxes, keep 80% of Metal2 and Metal3, as before.
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $block_west * $dbu && [$box yMax] <= $block_top * $dbu
      && ![string match tie_row_* [$row getName]] && ![string match gap_row_* [$row getName]]} {
    lappend row_pieces [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set channel_rows {}
set current {}
foreach piece [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $row_pieces]]] {
  lassign $piece x0 x1 y0 y1
  if {[llength $current] && [lrange $current 0 1] eq [list $x0 $x1] && [lindex $current 3] == $y0} {
    lset current 3 $y1
  } else {
    if {[llength $current]} {
      lappend channel_rows $current
    }
    set current $piece
  }
}
if {[llength $current]} {
  lappend channel_rows $current
}
if {[llength $channel_rows] == 0} {
  error "no rows in the macro block's channels"
}
set channel_cut 0.2
foreach box $channel_rows {
  lassign $box x0 x1 y0 y1
  foreach layer {Metal2 Metal3} {
    cut_region [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}] $layer \
      [expr {1 - (1 - $channel_cut) / (1 - $block_cut)}]
  }
}
set_global_routing_layer_adjustment Metal4 $block_cut
set_global_routing_layer_adjustment Metal5 $block_cut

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
  cut_region [list [expr {$strip_east + $gcell / 2}] $block_top $width [expr {$height / 2 + $gcell}]] $layer 0.9
}

# Gap gate
# The middle gcell column of the column gap keeps 30% of Metal1, Metal3 and
# Metal5 at the level of each channel, so that wires between the columns cross
# the gap at the strips' levels, where the repeater rows stand and the Metal5 over
# the west strips has room, rather than along the west channels.
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend strips [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
set columns [lsort -real -unique [lmap strip $strips {lindex $strip 0}]]
set west_strips [lsort -real -index 1 [lmap strip $strips {expr {[lindex $strip 0] == [lindex $columns 0] ? $strip : [continue]}}]]
set gate_x [expr {([lindex $west_strips 0 2] + [lindex $columns end]) / 2}]
set gate_keep 0.3
set capacity_walls {}
foreach {lower upper} $west_strips {
  set box [list [expr {$gate_x - $gcell / 2}] [lindex $lower 3] [expr {$gate_x + $gcell / 2}] [lindex $upper 1]]
  foreach layer {Metal1 Metal3 Metal5} {
    cut_region $box $layer [expr {1 - $gate_keep / (1 - $block_cut)}]
    foreach piece [on_gcells $box] {
      lassign $piece x0 y0 x1 y1
      for {set column [expr {round($x0 / $gcell)}]} {$column < round($x1 / $gcell)} {incr column} {
        lappend capacity_walls [list $layer x $column [expr {round($y0 / $gcell)}] [expr {round($y1 / $gcell) - 1}]]
      }
    }
  }
}
