source [file join [file dirname [info script]] setup.tcl]

# Congestion from the global route
# The route's database cannot be read here, so its stage writes each gcell's
# capacity and usage by layer, and we load them into the grid of its DEF. The
# placed layout shows Metal1 and the cells, the routed one every metal.
set stage $::env(PICTURE_STAGE)
set prefix $::env(PICTURE_PREFIX)
read_def $results/$stage.def
set grid [[ord::get_db_block] getGCellGrid]
set map [open $results/$::env(PICTURE_MAP)]
set layers [lmap name [gets $map] {[ord::get_db_tech] findLayer $name}]
while {[gets $map line] >= 0} {
  set values [lassign $line x y]
  foreach layer $layers {capacity usage} $values {
    $grid setCapacity $layer $x $y $capacity
    $grid setUsage $layer $x $y $usage
  }
}
close $map

# Pictures
# Display controls and heat maps act only in the viewer, which runs offscreen.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  if {$prefix eq "place"} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/Metal1" visible true
  } else {
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  gui::fit
  save_image -resolution 3.0 $results/$prefix.png

  # Below 60% a gcell has room to spare, so only fuller ones are coloured.
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing DisplayMin 60
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution 3.0 $results/${prefix}_congestion.png
} false
puts "picture: $results/$prefix.png"
puts "picture: $results/${prefix}_congestion.png"
