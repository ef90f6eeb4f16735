set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $results/9_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Filler cells
# Fill cells alone: the kit's decap cells break rule M1.b.
# Every cell, fill cells too, carries a pSD strip along its VSS rail that reaches past its edges,
# 0.07 um on most cells and 0.24 or 0.3 um on sg13g2_buf_8 and sg13g2_slgcp_1, so cells side by side
# give one strip. An empty site leaves a break of 0.34 um or less, and where a cell of the row across
# the rail reaches into it, the break can fall under the 0.31 um of rule pSD.b. Fill cells take every
# free site, and a gap narrower than two sites between two row pieces at one height, as where a
# mouth's tie row ends one site short of the next row piece, gets a row piece of its own first. The
# sites under the hard blockages of the tie rows and the repeater rows stay empty, since the
# placement check allows no cell there; the tiled DRC of the GDS (scripts/drc_tiles.py) checks them.
set bridged 0
set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] $row]
}
dict for {y list} $pieces {
  set list [lsort -integer -index 0 $list]
  foreach west [lrange $list 0 end-1] east [lrange $list 1 end] {
    lassign $west west_x0 west_x1 west_row
    lassign $east east_x0 east_x1 east_row
    set site [$west_row getSite]
    set site_width [$site getWidth]
    set gap [expr {$east_x0 - $west_x1}]
    if {$gap <= 0 || $gap >= 2 * $site_width} {
      continue
    }
    if {$gap % $site_width != 0 || [$west_row getOrient] ne [$east_row getOrient] || [$east_row getSite] ne $site} {
      error "rows [$west_row getName] and [$east_row getName] leave a gap of $gap dbu off the site grid"
    }
    odb::dbRow_create $block [$west_row getName]_bridge $site $west_x1 $y [$west_row getOrient] HORIZONTAL \
      [expr {$gap / $site_width}] $site_width
    incr bridged
  }
}
puts "final: $bridged gaps between row pieces given rows of their own"

# Lone sites
# A free site with no cell beside it in its row, as the first site of a repeater row that holds no
# repeater, would take a lone sg13g2_fill_1, whose pSD strip of 0.62 x 0.36 um is under the
# 0.25 um2 of rule pSD.k. Such a site gets a hard placement blockage of its own and stays empty.
set heights [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend heights [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set covered [dict create]
set cell_edges [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced] || ![dict exists $heights [$box yMin]]} {
    continue
  }
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  dict set cell_edges [$box yMin] [$box xMin] 1
  dict set cell_edges [$box yMin] [$box xMax] 1
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach y [dict keys $heights] {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend covered $y [list [$box xMin] [$box xMax]]
    }
  }
}
set lone 0
dict for {y pieces} $heights {
  set spans [lsort -integer -index 0 [expr {[dict exists $covered $y] ? [dict get $covered $y] : {}}]]
  foreach piece $pieces {
    lassign $piece x0 x1 site_width
    set free_from $x0
    foreach span [concat $spans [list [list $x1 $x1]]] {
      lassign $span s0 s1
      if {$s1 <= $free_from || $s0 < $x0 && $s1 <= $x0} {
        continue
      }
      set free_to [expr {min($s0, $x1)}]
      if {$free_to - $free_from == $site_width
          && ![dict exists $cell_edges $y $free_from] && ![dict exists $cell_edges $y $free_to]} {
        set height [expr {$y + [[[lindex [$block getRows] 0] getSite] getHeight]}]
        odb::dbBlockage_create $block $free_from $y $free_to $height
        incr lone
      }
      set free_from [expr {max($free_from, $s1)}]
      if {$free_from >= $x1} {
        break
      }
    }
  }
}
puts "final: $lone lone free sites blocked"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Spare-cell map
# Chains are traced from their scan inputs through scan data pins and through any
# buffer, inverter or delay cell that the repairs put between, so the map gives each spare
# flop's chain and place in it.
proc next_scan_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      if {$output ne "NULL" && [set found [next_scan_pin $output]] ne ""} {
        return $found
      }
    }
  }
  return ""
}

set chain_of [dict create]
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set position 0
  for {set pin [next_scan_pin [$port getNet]]} {$pin ne ""} {set pin [next_scan_pin [[$inst findITerm Q] getNet]]} {
    set inst [$pin getInst]
    dict set chain_of [$inst getName] [list $chain $position]
    incr position
  }
  puts "final: chain $chain traced over $position flops"
}
set map [open $results/spares.csv w]
puts $map "instance,type,master,x_um,y_um,leaf,chain,position"
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+_(nand2|nor2|inv|mux2|a21o|flop)$} [$inst getName] -> type]} {
    continue
  }
  lassign [$inst getLocation] x y
  set leaf ""
  set chain ""
  set position ""
  if {$type eq "flop"} {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [dict get $chain_of [$inst getName]] chain position
  }
  puts $map [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s" [$inst getName] $type [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $leaf $chain $position]
  incr spare_count
}
close $map
puts "final: $spare_count spare cells in the map"

# Final views
# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# GDS
# The SRAM's layout names four edge cells of its bit array that the kit ships
# empty.
write_layout_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt \
  [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_sram/gds/$sram_master.gds] \
  {^RM_IHPSG13_1P_BITKIT_16x2_} $results/final.gds

# Timing on extracted wires
extract_routed $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $results/10_final.odb
