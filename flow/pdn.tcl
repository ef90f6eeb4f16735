source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_scan.odb

set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails on Metal1 reach the TopMetal1 straps through via stacks, and the Metal5
# straps join the TopMetal1 straps above them. The Metal5 straps run midway
# between two rails, 20 rows apart, and stay at 1.2 um: the Metal5 pads of the
# rails' stacks beside them then keep the 0.24 um that wide Metal5 needs, where a
# 1.4 um strap left 0.18 um. TopMetal1 carries the block's supply pins, and
# TopMetal2 is left to the chip.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 75.6 -offset [expr {5.5 * 3.78 - 0.6}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The strips' supply pins stand upright on Metal4: VDD! on the pin side, VDDARRAY!
# on the far side, VSS! across. Straps every 40 um on each net put one on each
# pin group in either orientation and leave most of Metal5 to the read bus.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Grid checks
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins without a net"
}

write_stage 4_pdn
