source [file join [file dirname [info script]] setup.tcl]

read_db $results/4_pdn.odb
read_sdc $::env(FLOW_SDC)
apply_sram_clock_lead

# Wire estimates from the kit's layer values
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Density target
# The cells' average share of the free rows plus ten points. A flat target would
# spread the logic away from the pins and the macro block's west face, and a high
# one packs the channel mouths, where the read bus already needs every track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set density [expr {min(0.9, $cell_area / $row_area + 0.10)}]
puts [format "place: cells %.0f um2 in rows of %.0f um2, density target %.2f" $cell_area $row_area $density]

# Reset trees
# The placer's timing repair rebuilds the reset nets, whose recovery paths reach
# every flop, a little on each pass and leaves chains of sixty buffers to the far
# banks. They stay as synthesis wrote them until their trees are built after
# global placement.
proc reset_tree {net} {
  global tree_nets
  if {[dict exists $tree_nets $net]} {
    return
  }
  dict set tree_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      reset_tree [[$inst findITerm A] getNet]
    }
  }
}
set tree_nets [dict create]
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    reset_tree [$reset getNet]
  }
}
foreach net [dict keys $tree_nets] {
  $net setDoNotTouch 1
}

# Bank controllers
# Their registers belong at the SRAM pins along the channel. Padded, they spread
# along it rather than packing its west end, where the read bus leaves the block
# and Metal1 is left to their pins.
set_placement_padding -instances [get_cells -hierarchical u_bank*] -left 2 -right 2

# Port buffers
# Each switching port gets a buffer of its own, so that its outside sees one pin.
buffer_ports -inputs -outputs

# Global placement
# FLOW_SEED draws another placement (1, the placer's own default, when unset), so
# that a change can be judged on several placements in LAYOUT_DIRs of their own.
set seed [expr {[info exists ::env(FLOW_SEED)] && $::env(FLOW_SEED) ne "" ? $::env(FLOW_SEED) : 1}]
global_placement -timing_driven -density $density -random_seed $seed
foreach net [dict keys $tree_nets] {
  $net setDoNotTouch 0
}

# Reset buffer trees
# Left to the repairs, a reset net is buffered along its Steiner tree, which
# snakes across the die, and its far registers sit behind fifty buffers in
# series and miss recovery. Each reset net of more than 64 loads is built here
# instead as a balanced tree: its loads are cut by location into clusters of at
# most eight, the kit's fanout limit, with a buffer at each cluster's centroid,
# and so on up to the root. The buffers and the inner nets are then kept from
# the repairs, which would string them again, and the root net alone is left to
# the electrical repair for its repeaters. A buffer whose loads all lie in the
# source select band joins its group, or the legalizer would push it out and
# leave a long leaf net.
set reset_fanout 8
set reset_minimum_loads 64

proc reset_root {net} {
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc reset_loads {net} {
  global reset_old_buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
        && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
      lappend reset_old_buffers $inst
      lappend loads {*}[reset_loads [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Cuts a list of {x y pin group} across its longer side into groups of at most
# size, each cut at a multiple of size, so the groups come out nearly full.
proc location_groups {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {$size * ($groups / 2)}]
  return [concat [location_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [location_groups [lrange $sorted $cut end] $size]]
}

# Reset sources
# A synchronizer and its test-mode mux stay beside the reset input, since a net of
# thousands of loads pulls on no cell. The repairs then string their root net
# across the die to the tree's top buffers, 3.5 ns of repeaters on the core reset.
# The root's driver, and the registers behind it with any buffers between, move to
# the middle of the tree's top level instead. The wire from the reset input, which
# only its maximum delay bounds, then takes the distance.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc reset_source {inst} {
  set source [list $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} {
      continue
    }
    set buffers {}
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]
           && [[$driver findITerm A] getNet] ne "NULL"} {
      lappend buffers $driver
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [$driver findITerm Q] ne "NULL" && [$driver findITerm CLK] ne "NULL"
        && [lsearch -exact $source $driver] < 0} {
      lappend source {*}$buffers {*}[reset_source $driver]
    }
  }
  return $source
}

set reset_roots [dict create]
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    dict set reset_roots [reset_root [$reset getNet]] 1
  }
}

set buffer_width [[[ord::get_db] findMaster sg13g2_buf_16] getWidth]
set reset_buffers {}
foreach root [dict keys $reset_roots] {
  set reset_old_buffers {}
  set loads [reset_loads $root]
  if {[llength $loads] <= $reset_minimum_loads} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $reset_old_buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  set prefix reset_tree_[string trim [regsub -all {[^A-Za-z0-9]+} [$root getName] _] _]
  set points [lmap iterm $loads {lassign [$iterm getAvgXY] found x y; list $x $y $iterm [[$iterm getInst] getGroup]}]
  set level 0
  while {[llength $points] > $reset_fanout} {
    incr level
    set master [[ord::get_db] findMaster [expr {$level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_16"}]]
    set next {}
    set index 0
    foreach group [location_groups $points $reset_fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
      set name ${prefix}_level${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$x - $buffer_width / 2}] $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm X] connect $net
      foreach point $group {
        [lindex $point 2] connect $net
      }
      set load_groups [lsort -unique [lmap point $group {lindex $point 3}]]
      if {[llength $load_groups] == 1 && $load_groups ne "NULL"} {
        $load_groups addInst $buffer
      }
      lappend next [list $x $y [$buffer findITerm A] [$buffer getGroup]]
      lappend reset_buffers [list $buffer $net $level]
      incr index
    }
    set points $next
  }
  foreach point $points {
    [lindex $point 2] connect $root
  }
  if {$level > 1} {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    foreach inst [reset_source [net_driver $root]] {
      $inst setLocation $x $y
      puts "place: [$inst getName] moved to the middle of its reset tree's top"
    }
  }
  puts "place: reset tree on [$root getName], [llength $loads] loads in $level levels,\
    [llength $reset_old_buffers] old buffers taken out"
}
detailed_placement
estimate_parasitics -placement

# Leaf buffers take a buf_8 where their cluster's wire is long. A tree net is
# kept from the repairs only once it meets slew and capacitance with margin.
set leaf_load_limit 0.080
set tree_slew_limit 0.6
set tree_load_limit 1.0
set worst_slew 0.0
set open_nets 0
set long_leaves {}
foreach entry $reset_buffers {
  lassign $entry buffer net level
  if {$level == 1 && [get_property [get_nets [$net getName]] capacitance] > $leaf_load_limit} {
    lappend long_leaves $buffer
  }
}
foreach buffer $long_leaves {
  $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
}
estimate_parasitics -placement
foreach entry $reset_buffers {
  lassign $entry buffer net level
  $buffer setDoNotTouch 1
  set slew [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets [$net getName]]] {get_property $pin slew_max}]]
  set worst_slew [expr {max($worst_slew, $slew)}]
  set capacitance [get_property [get_nets [$net getName]] capacitance]
  if {$slew < $tree_slew_limit && $capacitance < $tree_load_limit} {
    $net setDoNotTouch 1
  } else {
    incr open_nets
  }
}
puts [format "place: %d reset tree buffers, %d leaves of buf_8, worst slew %.3f ns, %d tree nets left to the repairs" \
  [llength $reset_buffers] [llength $long_leaves] $worst_slew $open_nets]

# Buffer chains
# On other nets the same repair strings its buffers into chains, a dozen long on
# wide selects, at 0.1 to 0.3 ns a step. Every buffer of a chain of three or more
# is taken out, and the electrical repair below builds those nets as trees.
proc placement_buffer {inst} {
  return [expr {[string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc chain_depth {inst} {
  global feeder
  set depth 0
  while {[dict exists $feeder $inst]} {
    set inst [dict get $feeder $inst]
    incr depth
  }
  return $depth
}
set feeder [dict create]
set placed_buffers {}
foreach inst [$block getInsts] {
  if {![placement_buffer $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    continue
  }
  lappend placed_buffers $inst
  foreach iterm [$input getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [placement_buffer [$iterm getInst]]} {
      dict set feeder $inst [$iterm getInst]
    }
  }
}
set chained [dict create]
foreach inst $placed_buffers {
  if {[chain_depth $inst] >= 2} {
    for {set link $inst} {$link ne ""} {set link [expr {[dict exists $feeder $link] ? [dict get $feeder $link] : ""}]} {
      dict set chained $link 1
    }
  }
}
set removed 0
foreach inst [dict keys $chained] {
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL" || [llength [$output getBTerms]]} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "place: $removed of [llength $placed_buffers] placement buffers taken out of chains"

# Electrical and setup repair, legal sites
estimate_parasitics -placement
repair_design

# Constant SRAM pins
# Synthesis ties the mask pins high through an inverter, and the placement's
# repairs grow that constant into trees of small inverters that cross the block,
# with slews up to 3 ns at the pins. Each SRAM pin whose driver traces back
# through buffers and inverters to a tie cell gets a tie cell of its own value,
# and the cells left driving nothing go.
proc constant_value {net} {
  for {set inverted 0} {1} {} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master in {sg13g2_tiehi sg13g2_tielo}} {
      return [expr {($master eq "sg13g2_tiehi") ^ $inverted}]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return ""
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    set net [[$driver findITerm A] getNet]
  }
}

set retied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? [$driver getInst] : [continue]}}]
    if {[llength [$net getITerms]] == 2 && [string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]} {
      continue
    }
    set value [constant_value $net]
    if {$value eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] \
      [$inst getName]_tie_[incr retied]]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tied [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $tied
    $iterm disconnect
    $iterm connect $tied
  }
}
for {set removed 1} {$removed} {} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf_|inv_|tiehi|tielo)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
    if {$output eq "" || $output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "" && $output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}
puts "place: $retied constant SRAM pins given their own tie cells"

# Shared tie cells
# The repair gives every tied SRAM pin a tie cell of its own, over 200 a bank,
# which crowd the channel rows and their Metal1. Up to eight pins within 40 um
# along one strip share a tie cell instead, as the kit's fanout limit allows. A
# tie cell drives its wire slowly: spread over the strip, a shared net had a
# slew of 2.4 ns at the mask pins. The timing repair below splits these shared
# cells again, one to a pin, as its log shows (runs/floorplan-capacity.rst,
# Further runs on layout 13), so this step changes the names of the tie cells
# but not their number.
set tie_reach [expr {40 * $dbu}]
set shared_ties 0
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
foreach inst $srams {
  set ties [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
        set x [lindex [$iterm getAvgXY] 1]
        dict lappend ties [$master getName] [list $x [$driver getInst] $net $iterm]
      }
    }
  }
  dict for {master entries} $ties {
    set index 0
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry x tie net iterm
      if {$index % 8 == 0 || $x - $group_start > $tie_reach} {
        set index 0
        set group_start $x
        set shared_net $net
      } else {
        $iterm disconnect
        $iterm connect $shared_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr shared_ties
      }
      incr index
    }
  }
}
puts "place: $shared_ties tie cells of SRAM pins merged into shared ones"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect
detailed_placement

# East banks' read bus repeaters
# Each net from an east bank controller into the source select gets a repeater on
# the gap's repeater rows (floorplan.tcl) at the level of its own bank's strip, so
# that it crosses to the west over that strip's Metal5. The repeaters are fixed and
# kept from the later repairs, and they leave the source select's group, whose
# region is the band.
set repeater_rows {}
foreach row [$block getRows] {
  if {[string match gap_row_* [$row getName]]} {
    set box [$row getBBox]
    lappend repeater_rows [list $row [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$row getSite] getWidth]]
    set filled($row) 0
  }
}
if {[llength $repeater_rows] == 0} {
  error "no repeater rows in the column gap"
}
set bus_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] || ($bank / 2) % 2 == 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set far {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match u_source_select/* [[$load getInst] getName]]} {
        lappend far $load
      }
    }
    if {[llength $far]} {
      dict lappend bus_nets $bank $far
    }
  }
}
set repeater_master [[ord::get_db] findMaster sg13g2_buf_4]
set repeaters {}
foreach sram [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? [$inst getName] : [continue]}}]] {
  set sram [$block findInst $sram]
  regexp {^u_bank\\?\[(\d+)\\?\]} [$sram getName] -> bank
  if {![dict exists $bus_nets $bank]} {
    continue
  }
  set box [$sram getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set rows [lsort -integer -index 0 [lmap entry $repeater_rows {list [expr {abs([lindex $entry 3] - $middle)}] {*}$entry}]]
  foreach far [dict get $bus_nets $bank] {
    set placed ""
    foreach entry $rows {
      lassign $entry distance row x0 x1 y0 y1 site_width
      if {$filled($row) + [$repeater_master getWidth] + 2 * $site_width <= $x1 - $x0} {
        set placed $entry
        break
      }
    }
    if {$placed eq ""} {
      error "no room on the repeater rows for bank $bank"
    }
    lassign $placed distance row x0 x1 y0 y1 site_width
    set name gap_repeater_[llength $repeaters]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [lmap load $far {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}]] \
      -buffer_name $name -net_name ${name}_net
    set repeater [[lindex [lmap load [[[lindex $far 0] getNet] getITerms] {expr {[$load isOutputSignal] ? $load : [continue]}}] 0] getInst]
    set group [$repeater getGroup]
    if {$group ne "NULL"} {
      $group removeInst $repeater
    }
    $repeater setOrient [$row getOrient]
    $repeater setLocation [expr {$x0 + $filled($row) + $site_width}] $y0
    $repeater setPlacementStatus FIRM
    set filled($row) [expr {$filled($row) + [$repeater_master getWidth] + $site_width}]
    lappend repeaters $repeater
  }
}
set_dont_touch [get_cells [lmap repeater $repeaters {$repeater getName}]]
foreach entry $repeater_rows {
  lassign $entry row x0 x1 y0 y1 site_width
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] == $x0 && [$box yMin] == $y0} {
      odb::dbBlockage_destroy $blockage
      if {$filled($row) + $site_width < $x1 - $x0} {
        odb::dbBlockage_create $block [expr {$x0 + $filled($row) + $site_width}] $y0 $x1 $y1
      }
      break
    }
  }
}
puts "place: [llength $repeaters] repeaters on the east banks' read bus in the column gap"

# The source select registers behind the repeaters move up or down into their
# repeater's strip level, if not there already, so that the wire runs straight
# west over the strip and turns only inside the band.
set strip_levels [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] : [continue]}}]
set landed 0
foreach repeater $repeaters {
  set y [lindex [$repeater getLocation] 1]
  lassign [lindex [lsort -integer -index 0 [lmap level $strip_levels {list [expr {abs(([lindex $level 0] + [lindex $level 1]) / 2 - $y)}] {*}$level}]] 0] distance low high
  set low [expr {$low + round(8 * $dbu)}]
  set high [expr {$high - round(12 * $dbu)}]
  foreach load [[[$repeater findITerm X] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set register [$load getInst]
    lassign [$register getLocation] register_x register_y
    set landing [expr {min(max($register_y, $low), $high)}]
    if {$landing != $register_y} {
      $register setLocation $register_x $landing
      incr landed
    }
  }
}
detailed_placement
puts "place: $landed source select registers moved to their repeaters' strip levels"

# Tie cells in the mouths
# A tie cell that holds one SRAM pin in a channel mouth moves onto the free sites
# of the mouth's tie row along that pin's edge (floorplan.tcl), nearest the pin,
# and is fixed there. Its wire then runs a few microns up to the pin instead of
# back along the pin edge from the channel's first rows.
set tie_rows {}
foreach row [$block getRows] {
  if {[string match tie_row_* [$row getName]]} {
    set box [$row getBBox]
    lappend tie_rows [list $row [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$row getSite] getWidth]]
    set taken($row) {}
  }
}
if {[llength $tie_rows] == 0} {
  error "no tie rows in the channel mouths"
}
set moved_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
  if {$output eq "" || $output eq "NULL" || [llength [$output getITerms]] != 2} {
    continue
  }
  set pin [lindex [lmap iterm [$output getITerms] {expr {[$iterm getInst] ne $inst ? $iterm : [continue]}}] 0]
  if {[[[$pin getInst] getMaster] getName] ne $sram_master} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach entry $tie_rows {
    lassign $entry row x0 x1 y0 y1 site_width
    set distance [expr {min(abs($y - $y0), abs($y - $y1))}]
    if {$x >= $x0 && $x < $x1 && $distance < 10 * $dbu && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance {*}$entry]
    }
  }
  if {$best eq ""} {
    continue
  }
  lassign $best distance row x0 x1 y0 y1 site_width
  set cell_sites [expr {[$master getWidth] / $site_width}]
  set wanted [expr {round(($x - $x0 - [$master getWidth] / 2.0) / $site_width)}]
  set row_sites [expr {($x1 - $x0) / $site_width}]
  set place ""
  for {set step 0} {$step < $row_sites} {incr step} {
    foreach start [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
      if {$start < 0 || $start + $cell_sites > $row_sites} {
        continue
      }
      set free 1
      foreach span $taken($row) {
        if {$start < [lindex $span 1] && [lindex $span 0] < $start + $cell_sites} {
          set free 0
          break
        }
      }
      if {$free} {
        set place $start
        break
      }
    }
    if {$place ne ""} {
      break
    }
  }
  if {$place eq ""} {
    error "no free site for [$inst getName] in [$row getName]"
  }
  lappend taken($row) [list $place [expr {$place + $cell_sites}]]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x0 + $place * $site_width}] $y0
  $inst setPlacementStatus FIRM
  incr moved_ties
}
puts "place: $moved_ties tie cells of mouth pins fixed in the mouths' tie rows"

# The blockage over each tie row is cut to the row's free spans, so that it keeps
# later cells out of the row but no tie cell stands under it.
set blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach entry $tie_rows {
    lassign $entry row x0 x1 y0 y1 site_width
    if {[$box xMin] != $x0 || [$box yMin] != $y0 || [$box xMax] != $x1 || [$box yMax] != $y1} {
      continue
    }
    odb::dbBlockage_destroy $blockage
    set from 0
    foreach span [concat [lsort -integer -index 0 $taken($row)] [list [list [expr {($x1 - $x0) / $site_width}] 0]]] {
      if {[lindex $span 0] > $from} {
        odb::dbBlockage_create $block [expr {$x0 + $from * $site_width}] $y0 \
          [expr {$x0 + [lindex $span 0] * $site_width}] $y1
        incr blockages
      }
      set from [expr {max($from, [lindex $span 1])}]
    }
    break
  }
}
puts "place: tie rows' blockages cut into $blockages pieces around the tie cells"
check_placement

write_stage 5_place
