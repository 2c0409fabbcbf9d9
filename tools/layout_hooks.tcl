# Router hooks

# Raise the effort of the repair commands that follow
proc raise_repair_effort {} {
  set_effort high
}

# Options that bound the skew that the tree builder may spend on timing, and keep clock gates uncopied
proc clock_tree_bounds {max_skew} {
  list -max_skew $max_skew -no_gate_clones
}

# Timing pin of a database pin
proc timing_pin {iterm} {
  sta::db_to_sta_pin $iterm
}

# Extract the routed wires for timing
proc extract_for_timing {args} {
  extract_parasitics -for_timing {*}$args
}

# Repair setup and hold on the routed design, extracting and rerouting the changed nets as it goes. The
# settings give the margins in ps, the flow's extraction and routing options, and whether setup slack beyond
# the margin goes back for area.
proc repair_routed_design {settings} {
  set options [list -setup_margin [dict get $settings setup_margin] -hold_margin [dict get $settings hold_margin] \
    -extract_args [dict get $settings extract_args] -route_args [dict get $settings route_args]]
  if {[dict get $settings recover_area]} {
    set options [linsert $options 0 -recover]
  }
  repair_routed_timing {*}$options
}

# Write the constraints of the mode that is set
proc write_mode_constraints {mode file} {
  write_sdc -no_timestamp -mode $mode $file
}
