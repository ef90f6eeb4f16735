# Libraries and paths for every stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results $::env(FLOW_RESULTS)
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
file mkdir $results
set_thread_count $::env(FLOW_THREADS)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib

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
# The tree gives the SRAMs' clock pins their own early branch, 1.1 ns ahead of the
# registers (specification, SRAM clock lead). Until the tree is built an ideal
# latency on those pins stands in for it, so that placement and its repairs see
# the read and write paths as they will be.
set sram_clock_lead 1.1
proc apply_sram_clock_lead {} {
  set pins [get_pins -hierarchical */A_CLK]
  if {[llength $pins] != 16} {
    error "expected 16 SRAM clock pins, found [llength $pins]"
  }
  set_clock_latency [expr {-$::sram_clock_lead}] $pins
}
