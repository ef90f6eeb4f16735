# Abstract of the block for the chip

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Pins from the tool, obstructions of our own
# The tool's abstract closes the notch on every layer and TopMetal2 over the
# whole box, which would keep the chip's event-link decoder and grid out. We keep
# its pins and replace its obstructions.
set raw $::env(HANDOFF_OUT).raw
write_abstract_lef -bloat_occupied_layers $raw

# L-shaped outline as rectangles
# The notch's inner corner is the one vertex of the die that lies on no side of
# its bounding box.
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
if {![info exists notch_x]} {
  error "handoff: the die has no notch"
}
set outline [list \
  [list [$die xMin] [$die yMin] $notch_x [$die yMax]] \
  [list $notch_x [$die yMin] [$die xMax] $notch_y]]

# Pin shapes by layer, each grown by its layer's spacing
set holes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend holes [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
        [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
    }
  }
}

# A rectangle less the holes, as slabs along x; neighbouring slabs with the same
# gaps are merged.
proc cut_rectangle {area holes} {
  lassign $area x0 y0 x1 y1
  set xs [list $x0 $x1]
  set inside {}
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
      continue
    }
    set hole [list [expr {max($hx0, $x0)}] [expr {max($hy0, $y0)}] [expr {min($hx1, $x1)}] [expr {min($hy1, $y1)}]]
    lappend inside $hole
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]
  set slabs {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach hole $inside {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $left && $hx1 >= $right} {
        lappend spans [list $hy0 $hy1]
      }
    }
    set gaps {}
    set bottom $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        lappend gaps [list $bottom $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend gaps [list $bottom $y1]
    }
    if {[llength $slabs] && [lindex $slabs end 1] == $gaps && [lindex $slabs end 0 1] == $left} {
      lset slabs end 0 1 $right
    } else {
      lappend slabs [list [list $left $right] $gaps]
    }
  }
  set rectangles {}
  foreach slab $slabs {
    lassign [lindex $slab 0] left right
    foreach gap [lindex $slab 1] {
      lappend rectangles [list $left [lindex $gap 0] $right [lindex $gap 1]]
    }
  }
  return $rectangles
}

proc lef_rectangle {rectangle} {
  return [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rectangle {expr {double($value) / $::dbu}}]]
}

# Obstructions
# Signal layers and the grid's TopMetal1 are closed over the L except around the
# pins. TopMetal2 stays free for the chip. The overlap layer gives the L, so that
# a placer may put a block into the notch.
set obstructions [list "  OBS" "    LAYER OVERLAP ;"]
set count 0
foreach area $outline {
  lappend obstructions [lef_rectangle $area]
}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {[$tech findLayer $name] eq "NULL"} {
    error "handoff: no layer $name"
  }
  lappend obstructions "    LAYER $name ;"
  foreach area $outline {
    foreach rectangle [cut_rectangle $area [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]] {
      lappend obstructions [lef_rectangle $rectangle]
      incr count
    }
  }
}
lappend obstructions "  END"

# Splice
set file [open $raw]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND [$block getName]\n" $text]
if {$start < 0 || $end < $start} {
  error "handoff: no obstruction section in the tool's abstract"
}
set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file [string range $text 0 $start]
puts -nonewline $file [join $obstructions "\n"]
puts -nonewline $file [string range $text $end end]
close $file
file delete $raw
puts "handoff: abstract with [llength [$block getBTerms]] pins and $count obstruction rectangles"
