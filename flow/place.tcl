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
# banks. They stay as synthesis wrote them until the electrical repair below
# builds their trees.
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
global_placement -timing_driven -density $density
foreach net [dict keys $tree_nets] {
  $net setDoNotTouch 0
}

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
# slew of 2.4 ns at the mask pins.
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
