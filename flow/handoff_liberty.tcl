# Timing view of the block at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)

# Libraries of the corner
# The kit has no SRAM view at -40 C, so the fast corner takes its -55 C view, as
# sign-off does.
set corner_libraries [dict create \
  slow_1p08V_125C [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C] \
  typ_1p20V_25C [list sg13g2_stdcell_typ_1p20V_25C ${sram_master}_typ_1p20V_25C] \
  fast_1p32V_m40C [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]]
if {![dict exists $corner_libraries $corner]} {
  error "handoff: unknown corner $corner, expected one of [dict keys $corner_libraries]"
}
lassign [dict get $corner_libraries $corner] cells macro
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$macro.lib

read_db $::env(HANDOFF_DB)

# Parasitics
# Every driver with a load must have its wires from the file, or the view would
# rest on wireless nets. Spare gates and a few repair inverters drive nothing.
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "handoff: cannot read the parasitic annotation report"
}
set block [ord::get_db_block]
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s*(\S+)/(\w+)\s*$} $line -> instance pin]} {
    continue
  }
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    lappend missing $instance/$pin
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || ([llength [$net getBTerms]] == 0
      && [lsearch [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1] < 0)} {
    incr unloaded
  } else {
    lappend missing $instance/$pin
  }
}
if {$unloaded + [llength $missing] != $unannotated} {
  error "handoff: listed [expr {$unloaded + [llength $missing]}] of $unannotated unannotated drivers"
}
if {[llength $missing]} {
  error "handoff: [llength $missing] loaded drivers without parasitics, such as [lrange $missing 0 4]"
}
puts "handoff: every loaded driver annotated, $unloaded drivers without a load"

# Constraints of the functional mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
# Common clock paths are credited, as in sign-off.
set_operating_conditions -analysis_type on_chip_variation

report_wns
report_worst_slack -min
write_timing_model -library_name monohull_$corner -cell_name monohull $::env(HANDOFF_OUT)
