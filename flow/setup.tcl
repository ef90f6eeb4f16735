# Libraries and paths for every stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results $::env(FLOW_RESULTS)
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
file mkdir $results
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] .. tools layout.tcl]

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef

# Corners
# Stages before the tree time the slow corner alone. Those that repair hold set
# flow_corners to both before they source this file. The kit has no SRAM view at
# -40 C, so the fast corner takes its -55 C view.
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
set corner_libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]]
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
foreach corner $flow_corners {
  lassign [dict get $corner_libraries $corner] cells macro
  if {[llength $flow_corners] > 1} {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/$macro.lib
  } else {
    read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
    read_liberty $kit/sg13g2_sram/lib/$macro.lib
  }
}

# A flip-flop's scan twin is the kit's cell of the same name with an s before the
# function, which has every pin of the plain cell and adds SCD and SCE.
proc scan_master {master} {
  set name [$master getName]
  if {![regexp {^sg13g2_(df\w+)$} $name -> function]} {
    return ""
  }
  set twin [[ord::get_db] findMaster sg13g2_s$function]
  if {$twin eq "NULL"} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
      return ""
    }
  }
  if {[$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
    return ""
  }
  return $twin
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# SRAM clock lead
# The tree gives the SRAMs' clock pins their own early branch, 1.25 ns ahead of the
# registers (specification, SRAM clock lead). Until the tree is built an ideal
# latency on those pins stands in for it, so that placement and its repairs see
# the read and write paths as they will be.
set sram_clock_lead 1.25
proc apply_sram_clock_lead {} {
  set pins [get_pins -hierarchical */A_CLK]
  if {[llength $pins] != 16} {
    error "expected 16 SRAM clock pins, found [llength $pins]"
  }
  set_clock_latency [expr {-$::sram_clock_lead}] $pins
}

# Congestion map
# Capacity and usage of every gcell on each layer, for the pictures, which are
# drawn by a tool that cannot read the database.
proc write_congestion_map {path} {
  set grid [[ord::get_db_block] getGCellGrid]
  set layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} {[ord::get_db_tech] findLayer $name}]
  set map [open $path w]
  puts $map "Metal1 Metal2 Metal3 Metal4 Metal5"
  for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
    for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
      set line "$x $y"
      foreach layer $layers {
        append line " [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]"
      }
      puts $map $line
    }
  }
  close $map
}
