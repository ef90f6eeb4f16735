source [file join [file dirname [info script]] setup.tcl]

read_db $results/5_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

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

# The first stage of a synchronizer takes its data straight from a flop of the
# other clock. A chain must not end on one.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_inst $net]
  return [expr {$driver ne "NULL" && [dict exists $::clock_of_flop $driver]
                && [dict get $::clock_of_flop $driver] ne [dict get $::clock_of_flop $inst]}]
}

# Chains per clock
# Each clock gets a share of the chains by its flop count, at least one, so the
# chains stay near-equal and no chain mixes clocks.
set total 0
dict for {clock members} $flops {
  incr total [llength $members]
}
set shares [dict create]
set given 0
foreach clock [lsort [dict keys $flops]] {
  set share [expr {max(1, int(round(double($chain_count) * [llength [dict get $flops $clock]] / $total)))}]
  dict set shares $clock $share
  incr given $share
}
set largest [lindex [lsort -command {apply {{a b} {
  expr {[llength [dict get $::flops $a]] - [llength [dict get $::flops $b]]}
}}} [dict keys $flops]] end]
dict incr shares $largest [expr {$chain_count - $given}]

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
    for {set index [expr {[llength $order] - 1}]} {$index >= 0 && [first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index < 0} {
      error "chain $chain of $clock holds only first stages of synchronizers"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains [list [lindex [location [lindex $order 0]] 0] $clock $order]
  }
}

# Stitching
# Chains take the scan ports in order of where they start, west to east, as the
# ports stand on the south edge. A scan output keeps the buffer at its pin, whose
# input leaves the constant for the chain; a tie cell that drives the port itself
# goes with its net.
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
foreach chain [lsort -real -index 0 $chains] {
  lassign $chain start clock order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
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

write_stage 6_stitch
