set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $results/9_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

source [file join [file dirname [info script]] capacity.tcl]

# Master, place and orientation of every cell
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Routes the cells that changed since PLACES were taken
# Unchanged cells are locked while the changed ones are legalized. Every net on a
# pin of a new, resized or moved cell loses its wires and is routed again.
proc route_changes {places drc_report} {
  set block [ord::get_db_block]
  set unchanged [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      dict set unchanged $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $unchanged {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement

  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $changed_nets] nets routed again"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1

  extract_routed $::extraction_rules
  report_wns
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Routed state
extract_routed $extraction_rules
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Electrical repair on extracted wires
# The route stage repairs on global-route estimates, and its last hold and setup
# passes resize and buffer after its electrical repair: long detours of the detailed
# route, such as Metal1 round a strip's end, are seen only here. The margins cover
# sign-off's maximum RC at slow, about 11% above the rules used here. Slews are
# held to 1.0 ns (1.25 ns less the margin), well under the kit's 2.5 ns: on layout
# 14 a veto group's read path through a nand4_1 with a slew of 1.26 ns read
# +0.27 ns here and -0.003 ns at sign-off's maximum RC, since such slow edges
# stretch with the wire's load.
set_max_transition 1.25 [current_design]
set places [cell_places]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
route_changes $places $results/9_eco_electrical_drc.rpt

# Setup touch-up
# The new buffers on the core reset's long wires read up to 0.16 ns slower once
# routed and extracted than their estimates, so setup is repaired on the routed
# wires in a round of its own. It aims 0.1 ns past zero: on layout 15 this stage
# left the shot controller's query compare at 0.000 ns here and +0.023 ns at
# sign-off, and the B0 respin, which may add no cell, is signed off on this same
# database. Hold is repaired in the same round: the slew repair above sped up scan
# hops, and on layout 14 one capture register's scan input then missed hold by
# 0.03 ns.
# FLOW_SETUP_MARGIN widens that aim for a revision whose paths read further apart: on C0 layout 1
# a veto group's path through slow nand4 edges read +0.18 ns here and -0.013 ns at sign-off.
set setup_margin [expr {[info exists ::env(FLOW_SETUP_MARGIN)] && $::env(FLOW_SETUP_MARGIN) ne "" ? $::env(FLOW_SETUP_MARGIN) : 0.1}]

# Respin reserve
# The metal-only respin puts a spare gate, placed where the spare grid has one, in front of each register
# that it changes. On layout 16 that gate and its detour cost group 2's verdict input 0.44 ns, and B0
# missed setup by 0.009 ns at sign-off. FLOW_RESPIN_RESERVE (ns) holds those data inputs to that much
# less than the period for this round only.
set respin_pins {}
if {[info exists ::env(FLOW_RESPIN_RESERVE)] && $::env(FLOW_RESPIN_RESERVE) ne ""} {
  foreach register [get_cells -quiet {*u_group*u_veto_group/verdict_veto_q* *u_status/late_flag_q*}] {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {[regexp {/D$} [get_full_name $pin]]} {
        lappend respin_pins $pin
      }
    }
  }
  if {[llength $respin_pins] != 4} {
    error "respin reserve: [llength $respin_pins] register inputs found, 4 expected"
  }
  set_max_delay [expr {[get_property [get_clocks clk] period] - $::env(FLOW_RESPIN_RESERVE)}] -to $respin_pins
}

set places [cell_places]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 0.05
route_changes $places $results/9_eco_setup_drc.rpt
if {[llength $respin_pins]} {
  unset_path_exceptions -to $respin_pins
}

# Electrical repair after the setup touch-up
# The nets that the first round rerouted are extracted only after it, and some
# still break the margins: on layout 12 one drove 604 fF at sign-off's maximum RC,
# against the limit of 600 fF, while the flow's check at nominal RC passed it. The
# electrical repair runs once more on the routed wires with the same margins; on
# layout 12 it found 4 nets over them.
set places [cell_places]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
route_changes $places $results/9_eco_drc.rpt

# Setup after the last electrical repair
# A buffer that the electrical repair puts on a read path can undo the touch-up: on C0 layout 4 one
# at an SRAM's data output, for the pin's 0.06 pF limit, left two capture registers at -0.08 ns. While
# setup misses on the routed wires, the touch-up and then the electrical repair run once more, at most
# twice. A layout that meets setup here skips them.
# Each round first takes out buffer clumps on the failing paths: a buffer that another buffer within 10 um
# drives alone, and that drives one pin within 20 um. The earlier repairs left such clumps, up to seven
# buf_1 in a row beside a register; on C0 layout 4 one stood in front of each capture register that
# missed, after a 700 um wire from the SRAM's output buffer, and cost about 0.1 ns a buffer. The repairs
# do not take them out on routed wires.
proc buffer_clumps {} {
  set block [ord::get_db_block]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set clumps {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] || [llength [$output getBTerms]]
        || [llength [$input getITerms]] != 2 || [llength [$output getITerms]] != 2 || [$input getSigType] eq "CLOCK"} {
      continue
    }
    set driver ""
    set load ""
    foreach iterm [$input getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set load [$iterm getInst]
      }
    }
    if {$driver eq "" || $load eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    lassign [$load getLocation] load_x load_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach || abs($x - $load_x) + abs($y - $load_y) > 2 * $reach} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/X] slack_max] < 0} {
      lappend clumps [list $inst $driver]
    }
  }
  return $clumps
}

for {set round 1} {$round <= 2 && [sta::worst_slack -max] < 0} {incr round} {
  puts [format "eco: setup round %d from a worst slack of %.3f ns" $round [sta::worst_slack -max]]
  set places [cell_places]
  global_route -start_incremental
  set clumps [buffer_clumps]
  if {[llength $clumps]} {
    set count [llength [[ord::get_db_block] getInsts]]
    set drivers [lsort -unique [lmap clump $clumps {[lindex $clump 1] getName}]]
    remove_buffers {*}[lmap clump $clumps {[lindex $clump 0] getName}]
    if {[llength [[ord::get_db_block] getInsts]] != $count - [llength $clumps]} {
      error "eco: removing [llength $clumps] clumped buffers took [expr {$count - [llength [[ord::get_db_block] getInsts]]}] cells"
    }
    foreach name $drivers {
      set driver [[ord::get_db_block] findInst $name]
      if {$driver ne "NULL" && [set net [[$driver findITerm X] getNet]] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: removed [llength $clumps] clumped buffers on failing paths"
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  route_changes $places $results/9_eco_setup_drc.rpt
  set places [cell_places]
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  route_changes $places $results/9_eco_drc.rpt
}

# Input ports without a buffer
# The port buffers skip a port whose net a reset tree holds, and a later repair buffers such a port only
# where its load calls for it. On C0 layout 1, rx_rst_n drove a mux, a reset pin and a buffer itself. Each
# input port that switches and drives anything but buffers or delay cells gets a buffer in front of all
# its loads.
# test_mode and scan_en are held constant in both modes.
set block [ord::get_db_block]
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"
      || [$bterm getName] in {test_mode scan_en}} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  set logic [lmap iterm $loads {expr {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
  if {[llength $loads] && ![llength $logic]} {
    continue
  }
  lappend unbuffered $net
}
if {[llength $unbuffered]} {
  set places [cell_places]
  global_route -start_incremental
  foreach net $unbuffered {
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set pins [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"
      ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins]
    $net setDoNotTouch $touch
    puts "eco: buffer in front of the [llength $pins] loads of input [$net getName]"
  }
  route_changes $places $results/9_eco_ports_drc.rpt
}

write_stage 9_eco
