source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design monohull
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Instance area
# Flops are counted at the size of their scan twins, which replace them before placement.
set instance_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend macros [list [$inst getName] $inst]
  }
  set twin [scan_master $master]
  if {$twin ne ""} {
    set master $twin
  }
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set macros [lsort -dictionary -index 0 $macros]
if {[llength $macros] != 16} {
  error "expected 16 instances of $sram_master, found [llength $macros]"
}

# Site grid
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Macro block
# Each pair is a lower strip flipped (MX) with its pins on top and an upper strip
# upright (R0) with its pins below, so both face the channel between them. The
# strips snap to the rows, which leaves a sliver between pairs that the halo closes.
# Each channel is sized for its own traffic. On layout 14, whose channels were all
# 81.56 um, the busiest cross-sections of channels 1 and 2 carried 278 and 258
# wires on Metal3 and Metal5 and those of channels 0 and 3 216 and 251, so channels
# 1 and 2 keep their width and channels 0 and 3 lose two rows.
set sram [$db findMaster $sram_master]
set strip_width [expr {double([$sram getWidth]) / $dbu}]
set strip_height [expr {double([$sram getHeight]) / $dbu}]
set channels {72.0 80.0 80.0 72.0}
set column_gap 80.0
set notch_clearance 40.0
set halo 4.0
set pair_base {}
set upper_offsets {}
set base 0.0
foreach channel $channels {
  set upper_offset [snap_up [expr {$strip_height + $channel}] $row_height]
  lappend pair_base $base
  lappend upper_offsets $upper_offset
  set base [expr {$base + $upper_offset + [snap_up $strip_height $row_height]}]
}
set block_height [expr {[lindex $pair_base end] + [lindex $upper_offsets end] + $strip_height}]

# Outline
# The die is a box of width over height $aspect with its northeast quarter notched
# out. Its area comes from the instances at the target utilization of the L-shaped
# core. Half the height must hold the macro block, its clearance below the notch
# and the south margin; where it does not, the box is made taller and narrower at
# the same area. The block only has to lie below the notch, so it may reach west
# past the notch's inner corner. The height snaps up to two rows, so that the
# notch lies on a row edge, and the width then comes from the core area and
# snaps to the nearest two sites.
set utilization 0.62
set aspect 1.3
set margin 10.0
set margin_x [snap_up $margin $site_width]
set margin_y [snap_up $margin $row_height]
set core_l_area [expr {$instance_area / $utilization}]
set b [expr {2 * $aspect * $margin_y + 2 * $margin_x}]
set c [expr {4 * $margin_x * $margin_y - $core_l_area}]
set height [expr {($b + sqrt($b * $b - 3 * $aspect * $c)) / (1.5 * $aspect)}]
set height_min [expr {2 * ($margin_y + $block_height + $notch_clearance)}]
if {$height < $height_min} {
  set height $height_min
}
set height [snap_up $height [expr {2 * $row_height}]]
set width [expr {($core_l_area + 2 * $margin_x * ($height - 2 * $margin_y)) / (0.75 * $height - 2 * $margin_y)}]
set width [expr {round($width / (2 * $site_width)) * 2 * $site_width}]

# Kept outline
# FLOW_OUTLINE gives the die's width and height in um (WIDTH,HEIGHT) for a revision that must keep the
# footprint of the one before it. The notch, macros and pins follow from the die alone, so they come out
# as before, and only the utilization follows the netlist.
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
  lassign [split $::env(FLOW_OUTLINE) ,] width height
  if {abs($height - [snap_up $height [expr {2 * $row_height}]]) > 1e-6
      || abs($width - round($width / (2 * $site_width)) * 2 * $site_width) > 1e-6} {
    error "FLOW_OUTLINE $::env(FLOW_OUTLINE) is not on two rows in height and two sites in width"
  }
  if {$height < $height_min} {
    error [format "FLOW_OUTLINE height %.2f um is below the %.2f um that the macro block needs" $height $height_min]
  }
  puts [format "floorplan: outline kept at %.2f x %.2f um" $width $height]
}
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height] \
  -core_area [list $margin_x $margin_y \
                   [expr {$width - $margin_x}] $margin_y \
                   [expr {$width - $margin_x}] [expr {$notch_y - $margin_y}] \
                   [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
                   [expr {$notch_x - $margin_x}] [expr {$height - $margin_y}] \
                   $margin_x [expr {$height - $margin_y}]]

set core_l_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - $notch_x * $notch_y}]
puts [format "floorplan: instances %.0f um2, die %.2f x %.2f um, L-shaped core %.0f um2, utilization %.2f%%" \
  $instance_area $width $height $core_l_area [expr {100 * $instance_area / $core_l_area}]]
puts [format "floorplan: half height %.2f um, needed %.2f um (block %.2f, clearance %.0f, margin %.2f)" \
  $notch_y [expr {$height_min / 2}] $block_height $notch_clearance $margin_y]

# Tracks
# The kit's own pitches miss the cell pins, so Metal1 to Metal5 get the cells' grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
make_tracks TopMetal1
set_routing_layers -signal Metal1-Metal5

# Notch obstructions
# The database covers the notch with an obstruction on every layer that ends
# exactly on the notch's edges. The router counts a pin that touches one as a
# short, which gave a marker at each timing and veto pin on those edges. On the
# routing layers the obstruction is drawn again one minimum spacing back from the
# edges. No wire fits into that sliver, since it would have to keep the same
# spacing from the obstruction.
set redrawn 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {![$obstruction isSystemReserved] || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 5} {
    continue
  }
  set spacing [$layer getSpacing]
  set x0 [expr {[$box xMin] + $spacing}]
  set y0 [expr {[$box yMin] + $spacing}]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  incr redrawn
}
if {$redrawn != 5} {
  error "expected the notch's obstructions on Metal1 to Metal5, found $redrawn"
}
puts "floorplan: notch obstructions on Metal1 to Metal5 set back by one spacing"

# Macro placement
# The global router works on gcells of 7.2 um (15 Metal2 tracks) from the die's
# origin. Where a pin edge lies less than 1 um from the gcell boundary on its
# channel side, the router counts the pins in a gcell that the strip nearly fills
# and overflows it, or blocks Metal4 in the channel's first gcell row. A lower strip
# that close moves up past the boundary, and its upper strip with it so that the
# channel keeps its width. An upper strip that close moves down 0.2 um past the
# boundary into its channel. Moved up, it came within 1 um of the next pair, and
# the P-well between the two strips' N-wells broke rule NW.b1 (1.8 um).
set east_x [snap_down [expr {$width - $margin_x - $strip_width}] $site_width]
set west_x [snap_down [expr {$east_x - $column_gap - $strip_width}] $site_width]
set gcell 7.2
set pin_clearance 1.0
set upper_step 0.2
set index 0
foreach entry $macros {
  set pair [expr {$index / 4}]
  set x [expr {($index / 2) % 2 ? $east_x : $west_x}]
  set y [expr {$margin_y + [lindex $pair_base $pair]}]
  set pin_edge [expr {$y + $strip_height}]
  set lift [expr {[snap_up $pin_edge $gcell] - $pin_edge}]
  if {$lift < $pin_clearance} {
    set y [expr {round(($y + $lift + $pin_clearance) * $dbu) / double($dbu)}]
  }
  set orientation MX
  set channel_bottom($pair) [expr {$y + $strip_height}]
  if {$index % 2} {
    set y [expr {$y + [lindex $upper_offsets $pair]}]
    set drop [expr {$y - [snap_down $y $gcell]}]
    if {$drop < $pin_clearance} {
      set y [expr {round(($y - $drop - $upper_step) * $dbu) / double($dbu)}]
    }
    set orientation R0
    set channel_top($pair) $y
  }
  place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation $orientation -exact
  [lindex $entry 1] setPlacementStatus FIRM
  incr index
}
for {set pair 0} {$pair < 4} {incr pair} {
  puts [format "floorplan: channel %d from y %.2f to %.2f um" $pair $channel_bottom($pair) $channel_top($pair)]
}
set block_top [expr {$channel_top(3) + $strip_height}]
if {$notch_y - $block_top < $notch_clearance} {
  error [format "macro block top at %.2f um, less than %.0f um below the notch" $block_top $notch_clearance]
}
puts [format "floorplan: macro block x %.2f to %.2f, y %.2f to %.2f, %.2f um below the notch" \
  $west_x [expr {$east_x + $strip_width}] $margin_y $block_top [expr {$notch_y - $block_top}]]

# Macro halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Rows cleared for wires
# Removes the rows, or the parts of them, that lie in a box, so that no cell can be
# placed there. A placement blockage would not do, since the legalizer and the
# repairs may still fill it.
proc clear_rows {x0 y0 x1 y1} {
  set dbu $::dbu
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set cleared 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $left) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$left + int(ceil(double($x1 - $left) / $site_width)) * $site_width}]
    set east_sites [expr {($right - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
    incr cleared
  }
  return $cleared
}

# Column gap and the strip above the block
# The gap carries the east column's read bus up to the Metal5 over the west strips,
# and every wire from one channel to another, so it holds no cells but the read
# bus repeaters (below). North of the block only the veto pins' buffers may stand,
# near the notch's inner corner, since the notch above and the strips below leave
# its wires just this strip.
set gap_west [expr {$west_x + $strip_width}]
set cleared [clear_rows $gap_west $margin_y $east_x $block_top]
puts [format "floorplan: column gap x %.2f to %.2f cleared of rows, %d rows cut" $gap_west $east_x $cleared]

# Repeater rows in the gap
# Left to itself, the global route took half of the east banks' read bus along
# the west channels, which then overflowed at their first row columns, while the
# Metal5 over the west strips stayed mostly free. Rows in the middle 60 um of the
# gap at the level of each west strip take a repeater for each of these nets
# (place.tcl), so that each leaves the gap at a strip's level. A hard blockage
# keeps other cells out.
set repeater_width 60.0
set gap_middle [expr {($gap_west + $east_x) / 2}]
set repeater_west [snap_down [expr {$gap_middle - $repeater_width / 2}] $site_width]
set repeater_east [snap_up [expr {$gap_middle + $repeater_width / 2}] $site_width]
set levels {}
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  if {[$box xMin] == round($west_x * $dbu)} {
    lappend levels [list [expr {[$box yMin] + round($halo * $dbu)}] [expr {[$box yMax] - round($halo * $dbu)}]]
  }
}
set row_pattern [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= round($west_x * $dbu)} {
    dict set row_pattern [$box yMin] [list [$row getOrient] [$row getSite] [$box yMax]]
  }
}
set repeater_rows 0
dict for {y entry} $row_pattern {
  lassign $entry orient site row_top
  foreach level $levels {
    if {$y >= [lindex $level 0] && $row_top <= [lindex $level 1]} {
      set start [expr {round($repeater_west * $dbu)}]
      set sites [expr {round(($repeater_east - $repeater_west) * $dbu) / [$site getWidth]}]
      odb::dbRow_create $block gap_row_$repeater_rows $site $start $y $orient HORIZONTAL $sites [$site getWidth]
      odb::dbBlockage_create $block $start $y [expr {$start + $sites * [$site getWidth]}] $row_top
      incr repeater_rows
    }
  }
}
puts [format "floorplan: %d repeater rows in the gap from x %.2f to %.2f" $repeater_rows $repeater_west $repeater_east]

set veto_reach 150.0
set strip_west [snap_down [expr {$notch_x + $veto_reach + 50.0}] $site_width]
set cleared [clear_rows $strip_west $block_top [expr {$width - $margin_x}] [expr {$notch_y - $margin_y}]]
puts [format "floorplan: strip above the block cleared of rows east of x %.2f, %d rows cut" $strip_west $cleared]

# Channel mouths
# Each channel's read bus leaves the block westward on Metal3 and Metal5 into the
# source select. A soft blockage keeps the first 50 um west of each mouth free of
# cells, so that these wires can spread out before they meet the rows. It reaches
# two gcells above and below the mouth: with the east banks' read bus over the
# strips, the band's last gcell columns just below channel 2's mouth were left
# short of Metal2 where the mouth's wires turn. The first 200 um inside the
# channel lose their rows too. Every wire of the channel's four banks passes
# there, and with the bank controllers' cells below them the global route
# overflowed on Metal3 and Metal5 at each mouth. The east column's channels open
# into the column gap, and their first 100 um are cleared for the same reason.
set mouth 50.0
set mouth_spread 14.4
set mouth_inner 200.0
set gap_mouth_inner 100.0

# Tie rows
# Each bit of a strip has three pins held constant (mask high, the two BIST
# inputs low), and the placement gives each its own tie cell beside the pin. In a
# mouth without rows, the tie cells of its pins, over a hundred a channel, went to
# the first sites of the channel's rows, and their wires ran back along the pin
# edges through the channel's first row column. A mouth keeps the row along each
# of its two pin edges for these tie cells alone: a hard placement blockage keeps
# every other cell out, and the placement stage sets each tie cell on the sites
# under its pin, fixed.
proc clear_mouth {pair x0 y0 x1 y1} {
  set dbu $::dbu
  set edges {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($y0 * $dbu) || [$box yMax] > round($y1 * $dbu)
        || [$box xMax] <= round($x0 * $dbu) || [$box xMin] >= round($x1 * $dbu)} {
      continue
    }
    lappend edges [list [$box yMin] [$row getOrient] [$row getSite]]
  }
  set edges [lsort -integer -index 0 -unique $edges]
  clear_rows $x0 $y0 $x1 $y1
  foreach edge [list [lindex $edges 0] [lindex $edges end]] side {south north} {
    lassign $edge y orient site
    set site_width [$site getWidth]
    set start [expr {int(ceil($x0 * $dbu / $site_width)) * $site_width}]
    set sites [expr {(round($x1 * $dbu) - $start) / $site_width}]
    odb::dbRow_create $::block tie_row_${pair}_[expr {round($x0)}]_$side $site $start $y $orient HORIZONTAL $sites $site_width
    odb::dbBlockage_create $::block $start $y [expr {$start + $sites * $site_width}] [expr {$y + [$site getHeight]}]
  }
}

for {set pair 0} {$pair < 4} {incr pair} {
  set bottom $channel_bottom($pair)
  set top $channel_top($pair)
  set blockage [odb::dbBlockage_create $block [expr {round(($west_x - $halo - $mouth) * $dbu)}] \
    [expr {round(($bottom - $mouth_spread) * $dbu)}] [expr {round(($west_x - $halo) * $dbu)}] \
    [expr {round(($top + $mouth_spread) * $dbu)}]]
  $blockage setSoft
  clear_mouth $pair $west_x $bottom [expr {$west_x + $mouth_inner}] $top
  clear_mouth $pair $east_x $bottom [expr {$east_x + $gap_mouth_inner}] $top
}

# Source select at the block's west face
# The read bus of all sixteen banks ends in the source select, so its cells are held
# to a band along the macro block's west face, as tall as the block and wide enough
# for them at a density of 0.2. Left free, they drift north of the block and draw the
# east column's read bus up the column gap instead of west over the strips.
set select_area 0.0
set select_cells {}
foreach inst [$block getInsts] {
  if {[string match u_source_select/* [$inst getName]]} {
    lappend select_cells $inst
    set master [$inst getMaster]
    set select_area [expr {$select_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set band_east [expr {$west_x - $halo}]
set band_west [snap_down [expr {$band_east - $select_area / 0.2 / $block_height}] $site_width]
set region [odb::dbRegion_create $block source_select]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($band_west * $dbu)}] [expr {round($margin_y * $dbu)}] \
  [expr {round($band_east * $dbu)}] [expr {round($block_top * $dbu)}]
set group [odb::dbGroup_create $region source_select]
foreach inst $select_cells {
  $group addInst $inst
}
puts [format "floorplan: %d source select cells, %.0f um2, in x %.2f to %.2f" \
  [llength $select_cells] $select_area $band_west $band_east]

write_stage 1_floorplan
