# Setup and hold slack at one corner on the paths that revision B0 changes: into each
# group's verdict register, out of its held overflow, out of the write crossbar's late
# event, into the late flag and out of it to the status read data. Run by the router:
# CHECK_DB, CHECK_SDC, CHECK_CORNER (slow or fast), CHECK_RULES, CHECK_OUT.

source [file join [file dirname [info script]] .. tools layout.tcl]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set corner $::env(CHECK_CORNER)
set libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]]
if {![dict exists $libraries $corner]} {
  error "B0 paths: unknown corner $corner"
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
extract_routed $::env(CHECK_RULES)

# Registers by name
# Each pattern must match, since a path that is not found is no slack.
proc registers {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] == 0} {
    error "B0 paths: no register matches $pattern"
  }
  return $found
}

proc slack_of {kind args} {
  set paths [find_timing_paths {*}$args -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

set out [open $::env(CHECK_OUT) w]
puts $out "path\tregister\tsetup_ns\thold_ns"
foreach {label pattern side} {
  verdict_in  *u_group*u_veto_group/verdict_veto_q* to
  overflow_out *u_group*u_veto_group/overflow_held_q* from
  late_event_out *u_xbar/record_late_q* from
  late_flag_in *u_status/late_flag_q* to
  late_flag_out *u_status/late_flag_q* from
} {
  foreach register [registers $pattern] {
    set name [get_full_name $register]
    if {$side eq "to"} {
      set pins [get_pins -of_objects $register -filter "direction == input"]
      set data [lsearch -all -inline -regexp [lmap pin $pins {get_full_name $pin}] {/D$}]
      if {[llength $data] != 1} {
        error "B0 paths: $name has no single D pin"
      }
      set setup [slack_of setup -to [get_pins $data]]
      set hold [slack_of hold -to [get_pins $data]]
    } else {
      set setup [slack_of setup -from $register]
      set hold [slack_of hold -from $register]
    }
    if {$setup eq "none" || $hold eq "none"} {
      error "B0 paths: no timed path $side $name"
    }
    puts $out "$label\t$name\t$setup\t$hold"
  }
}
close $out
puts "B0 paths: written at $corner"
