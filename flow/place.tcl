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
check_placement

write_stage 5_place
