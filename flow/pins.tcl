source [file join [file dirname [info script]] setup.tcl]

read_db $results/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die edges
# The inner corner of the notch is the one vertex of the die that lies on no side
# of its bounding box.
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x [expr {double($x) / $dbu}]
    set notch_y [expr {double($y) / $dbu}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Spreads ports evenly over a stretch of one edge, each pin on a track and its
# shape inside the die. A west or notch-west edge takes horizontal pins on
# Metal3; a south or notch-south edge takes vertical pins on Metal2.
proc spread_pins {names edge from to} {
  set depth 0.8
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west {
        set location [list [expr {$depth / 2}] [expr {round($along / 0.42) * 0.42}]]
      }
      notch_west {
        set location [list [expr {$::notch_x - $depth / 2}] [expr {round($along / 0.42) * 0.42}]]
      }
      south {
        set location [list [expr {round($along / 0.48) * 0.48}] [expr {$depth / 2}]]
      }
      notch_south {
        set location [list [expr {round($along / 0.48) * 0.48}] [expr {$::notch_y - $depth / 2}]]
      }
    }
    if {$edge in {west notch_west}} {
      place_pin -pin_name $name -layer Metal3 -location $location -pin_size [list $depth 0.2]
    } else {
      place_pin -pin_name $name -layer Metal2 -location $location -pin_size [list 0.2 $depth]
    }
    incr index
  }
}

# Records and readback on the west edge
# Each stream has a fifth of the edge, record inputs 0 and 1 to the north of the
# readback and its clock, 2 and 3 to the south.
set corner 20.0
set share [expr {($height - 2 * $corner) / 5}]
set stretch 4
foreach group {
  {rec0_*}
  {rec1_*}
  {rbk_* rx_clk rx_rst_n}
  {rec2_*}
  {rec3_*}
} {
  set from [expr {$corner + $stretch * $share}]
  spread_pins [port_names $group] west $from [expr {$from + $share}]
  incr stretch -1
}

# Timing input, clock and reset on the notch's west edge
# The clock pin comes first, at the inner corner, which is the middle of the die.
set names [concat [port_names {clk rst_n tim_valid}] [port_names {tim_pulse_id*}]]
spread_pins $names notch_west [expr {$notch_y + 5}] [expr {$notch_y + 255}]

# Veto output on the notch's south edge, near the inner corner
set names [concat [port_names {veto_valid}] [port_names {veto_data*}]]
spread_pins $names notch_south [expr {$notch_x + 5}] [expr {$notch_x + 145}]

# Test ports on the south edge, west half
set names [port_names {test_mode scan_en}]
foreach bit [lsort -integer [lmap name [port_names {scan_in*}] {regsub {.*\[(\d+)\]} $name {\1}}]] {
  lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
}
spread_pins $names south $corner [expr {$notch_x - $corner}]

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

write_stage 2_pins
