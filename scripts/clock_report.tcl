# Clock tree figures at one corner: insertion and skew by clock, the spread of the
# registers on port paths around their clock's mean arrival, and the SRAM clock lead.
# Run by the router: CHECK_DB (database after the tree), CHECK_SDC, CHECK_CORNER
# (slow or fast), CHECK_RULES (extraction rules for a routed database, else
# placement estimates), CHECK_OUT.

source [file join [file dirname [info script]] .. tools layout.tcl]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set corner $::env(CHECK_CORNER)
set libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]]
if {![dict exists $libraries $corner]} {
  error "clock report: unknown corner $corner"
}
lassign [dict get $libraries $corner] cells macro
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$macro.lib
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_RULES)] && $::env(CHECK_RULES) ne ""} {
  extract_routed $::env(CHECK_RULES)
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# Arrival midway between early and late, as the port budgets count it
proc arrival {pin clock} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock report: no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set out [open $::env(CHECK_OUT) w]
proc say {line} {
  puts $line
  puts $::out $line
}
say "clock report at the $corner corner of $::env(CHECK_DB)"

# Registers by clock
set register_arrival [dict create]
foreach clock {clk rx_clk} {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set time [arrival $pin $clock]
    dict set register_arrival [get_full_name $cell] $time
    lappend times $time
  }
  if {![llength $times]} {
    error "clock report: no registers on $clock"
  }
  set sorted [lsort -real $times]
  dict set clock_mean $clock [mean $times]
  say [format "%-7s registers %6d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" $clock [llength $times] \
    [lindex $sorted 0] [mean $times] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Registers on port paths
set groups {
  clk {inputs {tim_*} outputs {veto_*}}
  rx_clk {inputs {rec*_tdata* rec*_tvalid rec*_tlast rbk_tready} outputs {rec*_tready rbk_tdata* rbk_tvalid rbk_tlast}}
}
set worst_port 0.0
set worst_port_clock ""
dict for {clock sides} $groups {
  set cells [dict create]
  foreach pin [get_fanout -from [get_ports [dict get $sides inputs]] -endpoints_only -only_cells] {
    set cell [get_full_name $pin]
    if {[dict exists $register_arrival $cell]} {
      dict set cells $cell 1
    }
  }
  foreach pin [get_fanin -to [get_ports [dict get $sides outputs]] -startpoints_only -only_cells] {
    set cell [get_full_name $pin]
    if {[dict exists $register_arrival $cell]} {
      dict set cells $cell 1
    }
  }
  if {![dict size $cells]} {
    error "clock report: no port registers found on $clock"
  }
  set offsets [lmap cell [dict keys $cells] {expr {[dict get $register_arrival $cell] - [dict get $clock_mean $clock]}}]
  set sorted [lsort -real $offsets]
  set far [expr {max(abs([lindex $sorted 0]), abs([lindex $sorted end]))}]
  set worst_port [expr {max($worst_port, $far)}]
  say [format "%-7s port registers %5d  from the mean %+.3f to %+.3f ns  farthest %.3f ns" $clock [dict size $cells] \
    [lindex $sorted 0] [lindex $sorted end] $far]
}

# SRAM clock lead
# The lead is a register mean less the SRAM's clock arrival. Input hold bounds it from below on the
# registers that drive the SRAM's pins, and DOUT hold from above on those that capture its output. The
# two can sit on different branches once the capture registers have a gate of their own, so each bound
# is taken on its own registers, bank by bank, with the offset between the two printed.
proc bank_cells {cells} {
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::register_arrival $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}
set pin_leads {}
set capture_leads {}
foreach sram_cell [lsort -dictionary [lmap pin [get_pins -hierarchical */A_CLK] {get_full_name [$pin instance]}]] {
  regexp {^(u_bank\[\d+\])} $sram_cell -> bank
  set sram_arrival [arrival [get_pins $sram_cell/A_CLK] clk]
  set inputs [get_pins [lmap name {A_ADDR* A_DIN* A_MEN A_WEN A_REN} {string cat $sram_cell/ $name}]]
  set drivers [bank_cells [get_fanin -to $inputs -startpoints_only -only_cells]]
  set captures [bank_cells [get_fanout -from [get_pins $sram_cell/A_DOUT*] -endpoints_only -only_cells]]
  if {![llength $drivers] || ![llength $captures]} {
    error "clock report: $sram_cell has [llength $drivers] pin registers and [llength $captures] capture registers"
  }
  set pin_lead [expr {[mean [lmap name $drivers {dict get $register_arrival $name}]] - $sram_arrival}]
  set capture_lead [expr {[mean [lmap name $captures {dict get $register_arrival $name}]] - $sram_arrival}]
  lappend pin_leads $pin_lead
  lappend capture_leads $capture_lead
  say [format "lead %-9s %.3f ns over %d pin registers, %.3f ns over %d capture registers, offset %+.3f ns" \
    $bank $pin_lead [llength $drivers] $capture_lead [llength $captures] [expr {$capture_lead - $pin_lead}]]
}
if {[llength $pin_leads] != 16} {
  error "clock report: expected 16 SRAM clock pins, found [llength $pin_leads]"
}
set pin_sorted [lsort -real $pin_leads]
set capture_sorted [lsort -real $capture_leads]
say [format "lead to pin registers min %.3f mean %.3f max %.3f ns, to capture registers min %.3f mean %.3f max %.3f ns" \
  [lindex $pin_sorted 0] [mean $pin_leads] [lindex $pin_sorted end] \
  [lindex $capture_sorted 0] [mean $capture_leads] [lindex $capture_sorted end]]

# Verdicts
# The lead's bounds are the specification's (SRAM clock lead): at least 0.97 ns at
# slow and 0.479 ns at fast for SRAM input hold, at most 3.3 ns at slow and 1.76 ns
# at fast for DOUT hold. Port registers keep within 0.5 ns of the mean, sign-off's bar with macros.
# A failure whose key stands in CHECK_PENDING is printed as open.
set pending {}
if {[info exists ::env(CHECK_PENDING)]} {
  set file [open $::env(CHECK_PENDING)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend pending [lindex $line 0]
    }
  }
  close $file
}
set bounds [dict create slow {0.97 3.3} fast {0.479 1.76}]
lassign [dict get $bounds $corner] least most
set failed 0
foreach {key ok text} [list \
  clock_sram_lead_$corner [expr {[lindex $pin_sorted 0] >= $least && [lindex $capture_sorted end] <= $most}] \
    [format "SRAM lead at least %.3f ns to pin registers and at most %.3f ns to capture registers against %.3f to %.2f ns" \
      [lindex $pin_sorted 0] [lindex $capture_sorted end] $least $most] \
  clock_port_registers_$corner [expr {$worst_port <= 0.5}] \
    [format "port registers at most %.3f ns from their mean against 0.5 ns" $worst_port]] {
  set verdict [expr {$ok ? "PASS" : ([lsearch -exact $pending $key] >= 0 ? "OPEN" : "FAIL")}]
  say "$verdict  $key: $text"
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
close $out
if {$failed} {
  error "clock report: $failed checks fail at the $corner corner"
}
