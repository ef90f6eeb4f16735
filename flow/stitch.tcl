source [file join [file dirname [info script]] setup.tcl]

read_db $results/5_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Chain count and the receiver clock's share (scan chains by clock)
source [file join [file dirname [info script]] .. constraints scan.tcl]
set chain_count $scan_chain_count

# Spare cells
# One cluster of the six spare types stands in every 150 um square of the die that
# holds rows, channels included, on the longest row piece in the square, nearest
# its middle. The clusters stand on legal sites and stay there, firm, while the
# legalizer moves the cells they land on. Gate
# inputs are tied low, two tie cells a cluster for the fanout limit. The spare
# flop has its reset tied off and clocks on clk, ahead of the tree, so that the
# tree gives it an ungated leaf, and the stitching below puts it on a chain.
set spare_pitch 150.0
set spare_types {
  nand2 sg13g2_nand2_1 {A B}
  nor2 sg13g2_nor2_1 {A B}
  inv sg13g2_inv_1 {A}
  mux2 sg13g2_mux2_1 {A0 A1 S}
  a21o sg13g2_a21o_1 {A1 A2 B1}
  flop sg13g2_sdfrbpq_1 {D}
}
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set die [$block getDieArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set pieces [dict create]
# The mouths' tie rows hold no spares, since their tie cells leave only short gaps.
# Of the gap's repeater rows, those without a repeater can take a cluster; their
# blockage is cut around it below.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[string match gap_repeater_* [$inst getName]]} {
    dict set occupied [lindex [$inst getLocation] 1] 1
  }
}
foreach row [$block getRows] {
  if {[string match tie_row_* [$row getName]]} {
    continue
  }
  if {[string match gap_row_* [$row getName]] && [dict exists $occupied [[$row getBBox] yMin]]} {
    continue
  }
  set box [$row getBBox]
  for {set west [expr {[$box xMin] / $pitch * $pitch}]} {$west < [$box xMax]} {incr west $pitch} {
    set from [expr {max($west, [$box xMin])}]
    set to [expr {min($west + $pitch, [$box xMax])}]
    set square [list [expr {$west / $pitch}] [expr {[$box yMin] / $pitch}]]
    dict lappend pieces $square [list [expr {$to - $from}] $from $to [$box yMin] [$box xMin] [$row getOrient]]
  }
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $::orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  if {$::in_band} {
    $::band_group addInst $inst
  }
  return $inst
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# A square whose rows are only slivers beside the strips or the notch, too short
# for a cluster, gets none. Clusters in the source select band join its group,
# or the legalizer would push them out of it.
set cluster_width 0
foreach master {sg13g2_tielo sg13g2_tielo sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21o_1 \
                sg13g2_sdfrbpq_1 sg13g2_tiehi} {
  incr cluster_width [[[ord::get_db] findMaster $master] getWidth]
}
set band [lindex [[$block findRegion source_select] getBoundaries] 0]
set band_group [$block findGroup source_select]

set spares {}
set sliver_squares 0
dict for {square candidates} $pieces {
  lassign $square column row
  set middle [expr {$row * $pitch + $pitch / 2}]
  set keyed [lmap piece $candidates {list [expr {abs([lindex $piece 3] - $middle)}] {*}$piece}]
  set by_middle [lsort -integer -index 0 $keyed]
  lassign [lrange [lindex [lsort -integer -decreasing -index 1 $by_middle] 0] 1 end] length from to y origin orient
  if {$length < $cluster_width} {
    incr sliver_squares
    continue
  }
  set x [expr {$origin + ($from + ($to - $from - $cluster_width) / 2 - $origin) / $site_width * $site_width}]
  set in_band [expr {$x >= [$band xMin] && $x < [$band xMax] && $y >= [$band yMin] && $y < [$band yMax]}]
  set west $x
  set east [expr {$x + $cluster_width}]
  set prefix "spare_${column}_${row}"
  set low {}
  foreach tie {0 1} {
    set cell [new_cell sg13g2_tielo ${prefix}_tielo$tie $x $y]
    set net [odb::dbNet_create $block ${prefix}_low$tie]
    [$cell findITerm L_LO] connect $net
    $cell setDoNotTouch 1
    lappend low $net
    incr x [[$cell getMaster] getWidth]
  }
  set tied 0
  foreach {type master inputs} $spare_types {
    set cell [new_cell $master ${prefix}_$type $x $y]
    foreach pin $inputs {
      [$cell findITerm $pin] connect [lindex $low [expr {$tied / 6}]]
      incr tied
    }
    incr x [[$cell getMaster] getWidth]
    if {$type ne "flop"} {
      $cell setDoNotTouch 1
    } else {
      set high [new_cell sg13g2_tiehi ${prefix}_tiehi $x $y]
      set net [odb::dbNet_create $block ${prefix}_high]
      [$high findITerm L_HI] connect $net
      [$cell findITerm RESET_B] connect $net
      [$cell findITerm CLK] connect $clock_net
      [$cell findITerm SCE] connect $scan_enable
      $high setDoNotTouch 1
    }
    lappend spares [list $cell $type]
  }
  foreach net $low {
    $net setDoNotTouch 1
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box yMin] == $y && [$box xMin] < $east && [$box xMax] > $west} {
      lassign [list [$box xMin] [$box xMax] [$box yMax]] left right top
      odb::dbBlockage_destroy $blockage
      if {$left < $west} {
        odb::dbBlockage_create $block $left $y $west $top
      }
      if {$right > $east} {
        odb::dbBlockage_create $block $east $y $right $top
      }
    }
  }
}
global_connect
detailed_placement
check_placement
puts "stitch: [llength $spares] spare cells in [expr {[dict size $pieces] - $sliver_squares}] squares, $sliver_squares squares of slivers without"

# Follows a clock net back through buffers and clock gates to its port.
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [$iterm getInst]
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Scan flops by clock
set flops [dict create]
set clock_of_flop [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend flops $clock $inst
  dict set clock_of_flop $inst $clock
}

# A synchronizer stage: its D comes straight from a flop of the other clock or
# from a tie cell (the first stage of a data or a reset synchronizer), or
# straight from an earlier stage of its own clock. A chain must not end on a
# stage that feeds a later one, since the scan output would then load a stage
# that may feed only the next: on C0 layout 3 chain 0 ended on a middle stage,
# and the crossings check failed. A last stage, or a spare flop, may end one.
proc synchronizer_stage {inst {depth 0}} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_inst $net]
  if {$driver eq "NULL"} {
    return 0
  }
  if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
    return 1
  }
  if {![dict exists $::clock_of_flop $driver]} {
    return 0
  }
  if {[dict get $::clock_of_flop $driver] ne [dict get $::clock_of_flop $inst]} {
    return 1
  }
  return [expr {$depth < 4 && [synchronizer_stage $driver [expr {$depth + 1}]]}]
}

proc feeds_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $::clock_of_flop $load] && [synchronizer_stage $load]} {
      return 1
    }
  }
  return 0
}

proc early_stage {inst} {
  return [expr {[synchronizer_stage $inst] && [feeds_stage $inst]}]
}

# Chains per clock
# Each clock gets a share of the chains by its flop count, at least one, so the
# chains stay near-equal and no chain mixes clocks. The shift mode's constraints
# fix the receiver clock's share, so the stitching stops if the counts ask for
# another.
set total 0
dict for {clock members} $flops {
  incr total [llength $members]
}
if {[lsort [dict keys $flops]] ne {clk rx_clk}} {
  error "scan flops on clocks [dict keys $flops], expected clk and rx_clk"
}
set receiver_share [expr {max(1, int(round(double($chain_count) * [llength [dict get $flops rx_clk]] / $total)))}]
if {$receiver_share != $receiver_scan_chains} {
  error "rx_clk has [llength [dict get $flops rx_clk]] of $total scan flops, $receiver_share chains by count, \
    but the constraints give it $receiver_scan_chains"
}
set shares [dict create rx_clk $receiver_scan_chains clk [expr {$chain_count - $receiver_scan_chains}]]
puts [format "stitch: %d scan flops, %d on rx_clk in %d chains, %d on clk in %d chains" $total \
  [llength [dict get $flops rx_clk]] $receiver_scan_chains [llength [dict get $flops clk]] [dict get $shares clk]]

# Order by location
# A clock's flops are cut into vertical slices of equal count, one per chain.
# Each chain climbs its slice's west half and comes down its east half, in
# rows of 50 um that alternate direction, so it starts and ends near the south
# edge, where the scan ports are.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc snake {members upward} {
  set keyed {}
  foreach inst $members {
    lassign [location $inst] x y
    set band [expr {int($y / 50.0)}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
dict for {clock members} $flops {
  set share [dict get $shares $clock]
  set by_x [lmap entry [lsort -real -index 0 [lmap inst $members {list [lindex [location $inst] 0] $inst}]] {lindex $entry 1}]
  set count [llength $by_x]
  for {set chain 0} {$chain < $share} {incr chain} {
    set slice [lrange $by_x [expr {$chain * $count / $share}] [expr {($chain + 1) * $count / $share - 1}]]
    set half [expr {[llength $slice] / 2}]
    set order [concat [snake [lrange $slice 0 [expr {$half - 1}]] 1] [snake [lrange $slice $half end] 0]]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0 && [early_stage [lindex $order $index]]} {incr index -1} {}
    if {$index < 0} {
      error "chain $chain of $clock holds only first and middle stages of synchronizers"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains [list [lindex [location [lindex $order 0]] 0] $clock $order]
  }
}

# Stitching
# The receiver clock's chains take the first scan ports and the core clock's the
# rest, each clock's in order of where they start, west to east, as the ports
# stand on the south edge.
# A scan output keeps the buffer at its pin, whose input leaves the constant for
# the chain; a tie cell that drives the port itself goes with its net.
# A scan input had no load at placement, so it gets its port buffer here, and
# three delay cells behind it (about 0.9 ns at the fast corner): the first flop of
# a chain may sit on a late leaf, and shift-mode hold there missed by up to 0.44 ns
# with none and 0.35 ns with one. All are kept from the repairs, which would take
# them out again. Shift runs at 25 MHz, so the delay costs nothing.
proc scan_input {port} {
  set net [$port getNet]
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  set previous $net
  foreach master {sg13g2_buf_2 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1} \
    suffix {buffer delay_1 delay_2 delay_3} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "[string map {[ _ ] {}} [$port getName]]_$suffix"]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $::block "[string map {[ _ ] {}} [$port getName]]_${suffix}_out"]
    [$cell findITerm A] connect $previous
    [$cell findITerm X] connect $output
    $cell setDoNotTouch 1
    set previous $output
  }
  return $previous
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]__q"]
    $iterm connect $net
  }
  return $net
}

set report [open $results/6_stitch_chains.txt w]
set index 0
set ordered {}
foreach clock {rx_clk clk} {
  lappend ordered {*}[lsort -real -index 0 [lsearch -all -inline -index 1 $chains $clock]]
}
foreach chain $ordered {
  lassign $chain start clock order
  set previous [scan_input [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set constant [$port getNet]
  set driver [driver_inst $constant]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $port disconnect
    $port connect $previous
    if {$driver ne "NULL" && [llength [$constant getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $constant
    }
  }
  puts $report [format "%2d %-8s %6d %s %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts [format "stitch: chain %d on %s, %d flops" $index $clock [llength $order]]
  incr index
}
close $report

detailed_placement
check_placement

write_stage 6_stitch
