# Holds a placed layout and the flow's settings to the floorplan targets of the specification.

set failures 0
set listed 0

# Listed misses
# A miss whose item stands in the pending list as floorplan_ITEM is printed as OPEN
# and does not fail the check.
set pending_keys {}
if {[info exists ::env(CHECK_PENDING)]} {
  set pending [open $::env(CHECK_PENDING)]
  while {[gets $pending line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend pending_keys [lindex [split $line] 0]
    }
  }
  close $pending
}

proc verdict {item passed detail} {
  if {$passed} {
    puts "PASS $item: $detail"
  } elseif {"floorplan_$item" in $::pending_keys} {
    puts "OPEN $item: $detail, listed as floorplan_$item"
    incr ::listed
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Targets
set target_utilization 62.0
set utilization_tolerance 0.2
set utilization_ceiling 75.0
set notch_clearance 40.0
set channel_least 70.0
set column_gap_least 80.0
set halo_least 4.0
set block_reach_most 80.0
set veto_reach 150.0
set top_signal_layer Metal5
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

if {[catch {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$sram_master.lef
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Outline
  # The outline's corners come from the DEF's own text, since the reader keeps only
  # its bounding box in a form that Tcl can read.
  set die [$block getDieArea]
  set def_file [open $::env(CHECK_DEF)]
  while {[gets $def_file line] >= 0 && ![regexp {^\s*DIEAREA(.*);} $line -> corners]} {}
  close $def_file
  set die_points [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $corners]
  set die_points [lmap point $die_points {string trim $point "() "}]
  set notch_x ""
  foreach point $die_points {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      set notch_x [um $x]
      set notch_y [um $y]
    }
  }
  set width [um [$die dx]]
  set height [um [$die dy]]
  verdict outline [expr {[llength $die_points] == 6 && $notch_x ne ""
      && abs($notch_x - $width / 2) < 1 && abs($notch_y - $height / 2) < 4}] \
    [format "die %.2f x %.2f um, %d corners, inner corner of the notch at (%.2f, %.2f)" \
      $width $height [llength $die_points] $notch_x $notch_y]
  set aspect [expr {$width / $height}]
  verdict aspect [expr {$aspect >= 1.2 && $aspect <= 1.35}] [format "box %.3f:1, 1.2 to 1.35:1 wanted" $aspect]

  # L-shaped core
  # The core is the die inset by the rows' margins, so its notch is as large as the
  # die's and its inner corner lies one margin further out.
  set core_x0 1e12
  set core_y0 1e12
  set core_x1 -1e12
  set core_y1 -1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [um [$box xMin]])}]
    set core_y0 [expr {min($core_y0, [um [$box yMin]])}]
    set core_x1 [expr {max($core_x1, [um [$box xMax]])}]
    set core_y1 [expr {max($core_y1, [um [$box yMax]])}]
  }
  set margin_x [expr {$core_x0 - [um [$die xMin]]}]
  set margin_y [expr {$core_y0 - [um [$die yMin]]}]
  set core_l_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)
                         - ($width - $notch_x) * ($height - $notch_y)}]

  # Instances
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
      lappend macros $inst
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
      lappend cells $inst
      set cell_area [expr {$cell_area + $area}]
    }
  }
  # Utilization at RTL freeze
  # The target holds at freeze: the synthesized netlist's instances, each flop at
  # the size of its scan twin and the SRAMs included, against the L-shaped core.
  # The outline's snapping to sites and rows leaves it within 0.2 points of the
  # target. The placed cells, with spares, trees, repeaters and repairs, are only
  # reported.
  # The netlist keeps its hierarchy, so each module's area is summed once and
  # counted for every instance of it.
  set modules [dict create]
  set top ""
  set netlist [open $::env(CHECK_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
      dict set modules $module {}
      set top $module
    } elseif {[regexp {^\s*([A-Za-z_][\w$]*)\s+\S+\s*\($} $line -> type]
              && $type ni {module input output inout wire assign}} {
      dict lappend modules $top $type
    }
  }
  close $netlist
  if {$top eq ""} {
    error "no module read from $::env(CHECK_NETLIST)"
  }
  proc frozen_size {module} {
    if {[info exists ::frozen_sizes($module)]} {
      return $::frozen_sizes($module)
    }
    set area 0.0
    set count 0
    foreach type [dict get $::modules $module] {
      if {[dict exists $::modules $type]} {
        lassign [frozen_size $type] sub_area sub_count
        set area [expr {$area + $sub_area}]
        incr count $sub_count
        continue
      }
      set master [[ord::get_db] findMaster $type]
      if {$master eq "NULL"} {
        error "netlist cell $type has no abstract"
      }
      if {[regexp {^sg13g2_(df\w+)$} $type -> function]} {
        set twin [[ord::get_db] findMaster sg13g2_s$function]
        if {$twin ne "NULL"} {
          set master $twin
        }
      }
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr count
    }
    set ::frozen_sizes($module) [list $area $count]
    return [list $area $count]
  }
  lassign [frozen_size monohull] frozen_area frozen_count
  set utilization [expr {100 * $frozen_area / $core_l_area}]
  set placed_utilization [expr {100 * ($cell_area + $macro_area) / $core_l_area}]
  # A kept outline (CHECK_OUTLINE, as WIDTH,HEIGHT in um) is held to its size instead, and the
  # utilization at freeze then only has to stay under the ceiling.
  if {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) ne ""} {
    lassign [split $::env(CHECK_OUTLINE) ,] kept_width kept_height
    verdict kept_outline [expr {abs($width - $kept_width) < 1e-6 && abs($height - $kept_height) < 1e-6}] \
      [format "die %.2f x %.2f um, %.2f x %.2f um kept" $width $height $kept_width $kept_height]
    verdict utilization [expr {$utilization <= $utilization_ceiling}] \
      [format "%.2f%% of the kept L-shaped core at RTL freeze (%d instances, %.0f um2, flops at their scan twins' size, of %.0f um2 of core), at most %.0f%%" \
        $utilization $frozen_count $frozen_area $core_l_area $utilization_ceiling]
  } else {
    verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
      [format "%.2f%% of the L-shaped core at RTL freeze (%d instances, %.0f um2, flops at their scan twins' size, of %.0f um2 of core), %.1f%% to %.1f%% wanted" \
        $utilization $frozen_count $frozen_area $core_l_area [expr {$target_utilization - $utilization_tolerance}] \
        [expr {$target_utilization + $utilization_tolerance}]]
  }
  verdict placed_utilization [expr {$placed_utilization <= $utilization_ceiling}] \
    [format "%.2f%% placed (%.0f um2 of cells, %.0f um2 of macros), at most %.0f%%" \
      $placed_utilization $cell_area $macro_area $utilization_ceiling]

  # Macros
  verdict macro_count [expr {[llength $macros] == 16}] "[llength $macros] instances of $sram_master"
  set turned {}
  set outside {}
  set low_x 1e9
  set low_y 1e9
  set high_x -1e9
  set high_y -1e9
  set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
  set off_grid {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
    if {[um [$box xMin]] < $core_x0 || [um [$box yMin]] < $core_y0 || [um [$box xMax]] > $core_x1
        || [um [$box yMax]] > $core_y1
        || ([um [$box yMax]] > $notch_y - $margin_y && [um [$box xMax]] > $notch_x - $margin_x)} {
      lappend outside [$inst getName]
    }
    lassign [$inst getLocation] x y
    if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
      lappend off_grid [$inst getName]
    }
    set low_x [expr {min($low_x, [um [$box xMin]])}]
    set low_y [expr {min($low_y, [um [$box yMin]])}]
    set high_x [expr {max($high_x, [um [$box xMax]])}]
    set high_y [expr {max($high_y, [um [$box yMax]])}]
  }
  verdict macro_orientation [expr {[llength $turned] == 0}] \
    [expr {[llength $turned] ? "not R0 or MX: $turned" : "every macro R0 or MX"}]
  verdict macro_inside_core [expr {[llength $outside] == 0}] \
    [expr {[llength $outside] ? "outside the L-shaped core: $outside" : "every macro inside the L-shaped core, none in the notch"}]
  verdict macro_grid [expr {[llength $off_grid] == 0}] \
    [expr {[llength $off_grid] ? "off the manufacturing grid: $off_grid" : "every macro on the manufacturing grid"}]

  # Macro block under the notch
  set clearance [expr {$notch_y - $high_y}]
  verdict block_clearance [expr {$clearance >= $notch_clearance}] \
    [format "block top at %.2f um, %.2f um below the notch's south edge, %.0f um wanted" $high_y $clearance $notch_clearance]
  verdict block_under_notch [expr {$notch_x - $low_x <= $block_reach_most}] \
    [format "block from x %.2f to %.2f um, notch from x %.2f um, %.2f um reaching west of it, at most %.0f um wanted" \
      $low_x $high_x $notch_x [expr {max(0.0, $notch_x - $low_x)}] $block_reach_most]
  verdict block_edges [expr {$low_y - $core_y0 < 0.01 && $core_x1 - $high_x < 1.0}] \
    [format "block %.2f um from the south edge of the core, %.2f um from the east edge" \
      [expr {$low_y - $core_y0}] [expr {$core_x1 - $high_x}]]
  set fit [expr {$notch_y - ($high_y - $low_y) - $notch_clearance - $margin_y}]
  verdict block_fit [expr {$fit >= 0}] \
    [format "half the box height %.2f um against block %.2f, clearance %.0f and margin %.2f um: %.2f um spare" \
      $notch_y [expr {$high_y - $low_y}] $notch_clearance $margin_y $fit]

  # Pairs and channels
  # Macros are paired by column and by row pair, lower flipped, upper upright.
  set columns [dict create]
  foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set pair_faults {}
  set channels {}
  dict for {x members} $columns {
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $members]
    foreach {lower upper} $members {
      if {$upper eq ""} {
        lappend pair_faults "[$lower getName] unpaired"
        continue
      }
      if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
        lappend pair_faults "[$lower getName] [$lower getOrient] below [$upper getName] [$upper getOrient]"
      }
      lappend channels [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    }
  }
  set channel_min [expr {[llength $channels] ? [tcl::mathfunc::min {*}$channels] : 0}]
  verdict pairs [expr {[llength $pair_faults] == 0 && [dict size $columns] == 2}] \
    [expr {[llength $pair_faults] ? "pins not facing their common channel: $pair_faults"
           : "[dict size $columns] columns, each pair's pin edges face their channel"}]
  verdict channels [expr {[llength $channels] == 8 && $channel_min >= $channel_least}] \
    [format "%d channels, narrowest %.2f um, %.0f um wanted" [llength $channels] $channel_min $channel_least]
  set column_x [lsort -integer [dict keys $columns]]
  set gap 0
  if {[llength $column_x] == 2} {
    set first [lindex [dict get $columns [lindex $column_x 0]] 0]
    set gap [expr {[um [lindex $column_x 1]] - [um [[$first getBBox] xMax]]}]
  }
  verdict column_gap [expr {$gap >= $column_gap_least}] [format "%.2f um between the columns, %.0f um wanted" $gap $column_gap_least]

  # Keep-outs
  # No cell may stand within the halo of a macro, nor in the notch.
  set crowded {}
  set in_notch {}
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMax]] > $notch_x && [um [$box yMax]] > $notch_y} {
      lappend in_notch [$inst getName]
    }
    if {[um [$box xMax]] <= $low_x - $halo_least || [um [$box yMin]] >= $high_y + $halo_least} {
      continue
    }
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[um [$box xMax]] > [um [$keep xMin]] - $halo_least + 0.001 && [um [$box xMin]] < [um [$keep xMax]] + $halo_least - 0.001
          && [um [$box yMax]] > [um [$keep yMin]] - $halo_least + 0.001 && [um [$box yMin]] < [um [$keep yMax]] + $halo_least - 0.001} {
        lappend crowded "[$inst getName] by [$macro getName]"
        break
      }
    }
  }
  verdict halo [expr {[llength $crowded] == 0}] \
    [expr {[llength $crowded] ? "[llength $crowded] cells within $halo_least um of a macro, such as [lindex $crowded 0]"
           : "no cell within $halo_least um of a macro"}]
  verdict notch_free [expr {[llength $in_notch] == 0}] \
    [expr {[llength $in_notch] ? "[llength $in_notch] cells in the notch, such as [lindex $in_notch 0]" : "no cell in the notch"}]
  set unplaced [llength [lmap inst $cells {expr {[$inst isPlaced] ? [continue] : $inst}}]]
  verdict placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

  # Pins by interface
  proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    if {$x0 < 0.01} {
      return west
    }
    if {$y0 < 0.01} {
      return [expr {$x1 <= $::notch_x ? "south_west" : "south_east"}]
    }
    if {abs($x1 - $::notch_x) < 0.01 && $y0 >= $::notch_y} {
      return notch_west
    }
    if {abs($y1 - $::notch_y) < 0.01 && $x0 >= $::notch_x} {
      return [expr {$x1 <= $::notch_x + $::veto_reach ? "notch_south_corner" : "notch_south"}]
    }
    return other
  }
  set rules {
    {rec*_* west}
    {rbk_* west}
    {rx_clk west}
    {rx_rst_n west}
    {tim_* notch_west}
    {clk notch_west}
    {rst_n notch_west}
    {veto_* notch_south_corner}
    {test_mode south_west}
    {scan_en south_west}
    {scan_in* south_west}
    {scan_out* south_west}
  }
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach rule $rules {
      if {[string match [lindex $rule 0] $name]} {
        set wanted [lindex $rule 1]
        break
      }
    }
    set edge [expr {[llength [$bterm getBPins]] ? [pin_edge $bterm] : "none"}]
    if {$wanted eq "" || $edge ne $wanted} {
      lappend misplaced "$name on $edge, wanted [expr {$wanted eq {} ? {no port of this name} : $wanted}]"
    }
    incr counted
  }
  verdict pin_sides [expr {[llength $misplaced] == 0 && $counted > 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] of $counted pins misplaced: [lrange $misplaced 0 4]"
           : "all $counted pins on their interface's edge"}]

  # Routing layers
  set top_index [lsearch -exact $layer_order $top_signal_layer]
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[lsearch -exact $layer_order [[$box getTechLayer] getName]] > $top_index} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  verdict pin_layers [expr {[llength $high_pins] == 0}] \
    [expr {[llength $high_pins] ? "signal pins above $top_signal_layer: [lrange $high_pins 0 4]" : "signal pins on $top_signal_layer or below"}]

  set supply_top {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        if {[[$wire getTechLayer] getName] eq "TopMetal2"} {
          lappend supply_top [$net getName]
        }
      }
    }
  }
  verdict supply_layers [expr {[llength $supply_top] == 0}] \
    [expr {[llength $supply_top] ? "grid on TopMetal2: [lsort -unique $supply_top]" : "no grid shape on TopMetal2"}]

  set settings {}
  set high_settings {}
  foreach file [glob [file join $::env(CHECK_FLOW) *.tcl]] {
    set text [read [set channel_file [open $file]]]
    close $channel_file
    foreach {match low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\w+)-(\w+)} $text] {
      lappend settings "[file tail $file] $low-$high"
      if {[lsearch -exact $layer_order $high] > $top_index || [lsearch -exact $layer_order $high] < 0} {
        lappend high_settings "[file tail $file] $low-$high"
      }
    }
  }
  verdict layer_settings [expr {[llength $settings] > 0 && [llength $high_settings] == 0}] \
    [expr {[llength $settings] == 0 ? "no set_routing_layers in the flow"
           : [llength $high_settings] ? "signals above $top_signal_layer: $high_settings" : "signal layers $settings"}]

  if {[info exists ::env(CHECK_GUIDE)] && $::env(CHECK_GUIDE) ne ""} {
    set guide [open $::env(CHECK_GUIDE)]
    # A guide covers whole gcells, so one that starts at the notch's edge may reach
    # into it by part of a gcell.
    set used [dict create]
    set in_notch_guides 0
    set reach [expr {($notch_x + 10.0) * $dbu}]
    set rise [expr {($notch_y + 10.0) * $dbu}]
    while {[gets $guide line] >= 0} {
      if {[llength $line] == 5} {
        dict incr used [lindex $line 4]
        if {[lindex $line 2] > $reach && [lindex $line 3] > $rise} {
          incr in_notch_guides
        }
      }
    }
    close $guide
    set high_guides [lmap layer [dict keys $used] {
      expr {[lsearch -exact $layer_order $layer] > $top_index ? $layer : [continue]}
    }]
    verdict route_layers [expr {[dict size $used] > 0 && [llength $high_guides] == 0}] \
      [expr {[llength $high_guides] ? "global routes on $high_guides" : "global routes on [lsort [dict keys $used]]"}]
    verdict route_notch [expr {$in_notch_guides == 0}] "$in_notch_guides route guides reach past the gcell at the notch's edges"
  }

  # Global route
  # The floorplan stands only once its global route leaves no gcell over capacity
  # on any layer.
  if {[info exists ::env(CHECK_MAP)] && $::env(CHECK_MAP) ne ""} {
    set map [open $::env(CHECK_MAP)]
    set map_layers [gets $map]
    set over [dict create]
    set crowded_gcells 0
    while {[gets $map line] >= 0} {
      set crowded 0
      foreach layer $map_layers {capacity usage} [lrange $line 2 end] {
        if {$usage > $capacity} {
          dict incr over $layer [expr {int($usage - $capacity)}]
          set crowded 1
        }
      }
      incr crowded_gcells $crowded
    }
    close $map
    verdict route_overflow [expr {[dict size $over] == 0}] \
      [expr {[dict size $over] ? "$crowded_gcells gcells over capacity, tracks over by layer: $over" : "no gcell over capacity"}]
  }

  # Scan chains
  # Each chain runs from scan_in[i] through scan data pins to scan_out[i], the first
  # step through the input's buffer and delay cell, the last maybe through the
  # output's buffer. Clocks are traced back to their ports.
  proc clock_port {net} {
    if {[info exists ::clock_of_net($net)]} {
      return $::clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {$port ne "" || [$iterm getIoType] ne "OUTPUT"} {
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
    set ::clock_of_net($net) $port
    return $port
  }

  set scan_flops 0
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  set chain_faults {}
  set lengths [dict create]
  set chained [dict create]
  set chain 0
  while {[set start [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$start getNet]
    set clocks {}
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && !$ended} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && ![dict exists $chained $inst]} {
          dict set chained $inst 1
          lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
          incr length
          set last $inst
          set next [[$inst findITerm Q] getNet]
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          set through $output
          foreach bterm [$output getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
              set ended 1
            }
          }
        }
      }
      # The scan input's buffer and delay cell stand ahead of the first flop.
      if {$next eq "NULL" && !$ended && [info exists through]} {
        set next $through
      }
      unset -nocomplain through
      set net $next
    }
    set clocks [lsort -unique $clocks]
    if {!$ended} {
      lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[llength $clocks] != 1} {
      lappend chain_faults "chain $chain on clocks {$clocks}"
    }
    if {$last ne ""} {
      set data [[$last findITerm D] getNet]
      foreach iterm [expr {$data eq "NULL" ? {} : [$data getITerms]}] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getName] eq "Q"
            && [clock_port [[[$iterm getInst] findITerm CLK] getNet]] ne [lindex $clocks 0]} {
          lappend chain_faults "chain $chain ends on a synchronizer's first stage [$last getName]"
        }
      }
    }
    dict lappend lengths [lindex $clocks 0] $length
    incr chain
  }
  set spread {}
  dict for {clock counts} $lengths {
    set low [tcl::mathfunc::min {*}$counts]
    set high [tcl::mathfunc::max {*}$counts]
    lappend spread "$clock [llength $counts] chains of $low to $high"
    if {$high > 1.05 * $low + 1} {
      lappend chain_faults "chains on $clock differ in length: $low to $high"
    }
  }
  verdict scan_chains [expr {$chain == 16 && [dict size $chained] == $scan_flops && [llength $chain_faults] == 0}] \
    [format "%d chains, %d of %d scan flops on them; %s%s" $chain [dict size $chained] $scan_flops [join $spread "; "] \
      [expr {[llength $chain_faults] ? "; [lrange $chain_faults 0 3]" : ""}]]

  # Flow settings
  set text [read [set file [open [file join $::env(CHECK_FLOW) floorplan.tcl]]]]
  close $file
  foreach {name least} [list utilization [expr {$target_utilization / 100}] notch_clearance $notch_clearance \
                              column_gap $column_gap_least halo $halo_least] {
    set value ""
    regexp "\nset $name (\[0-9.\]+)" $text -> value
    if {$name eq "utilization"} {
      verdict setting_$name [expr {$value ne "" && abs($value - $least) < 1e-6}] "floorplan sets $name to '$value', $least wanted"
    } else {
      verdict setting_$name [expr {$value ne "" && $value >= $least}] "floorplan sets $name to '$value', at least $least wanted"
    }
  }
  set value ""
  regexp {\nset channels \{([0-9. ]+)\}} $text -> value
  verdict setting_channels [expr {[llength $value] == 4 && [tcl::mathfunc::min {*}$value] >= $channel_least}] \
    "floorplan sets channels to '$value', four of at least $channel_least wanted"
} message]} {
  verdict run 0 "the check stopped: $message"
}

puts [expr {$failures ? "floorplan check: $failures FAILED, $listed listed" : "floorplan check: passed, $listed listed"}]
exit [expr {$failures ? 1 : 0}]
