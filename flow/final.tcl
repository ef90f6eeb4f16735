set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $results/9_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Filler cells
# Fill cells alone: the kit's decap cells break rule M1.b.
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
