# Router steps of the layout flow
# The layout scripts call these procedures for the steps that need a command or an
# option of laypnr's own, so that the scripts themselves keep to OpenROAD's commands.

# Clock trees with the SRAM clock lead
# -latency_as_skew builds the ideal latency set on the SRAM clock pins as skew, which
# gives them their own early branch.
proc build_clock_trees {args} {
  clock_tree_synthesis -latency_as_skew {*}$args
}

# Extraction rules for the repairs on routed wires
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Parasitics of routed wires for timing
proc extract_routed {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Open and dangling wires after detailed routing
proc check_routed_wires {} {
  check_wiring
}

# Merged GDS of the layout with the cells' and macros' own layouts
proc write_layout_gds {technology cells allow_empty path} {
  write_gds -tech $technology -cells $cells -allow_empty $allow_empty $path
}

# Detailed route of a metal-only change
# Antenna violations are cured with metal bridges alone, since a diode would add a cell.
proc route_metal_only {drc_report} {
  detailed_route -output_drc $drc_report -bridge_antennas -verbose 1
}
