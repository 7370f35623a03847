# Views for checks, pictures and the other level

# Write the timing view of one corner
# The flow loads the Liberty of its CORNER only. Each corner is written in a session of its own, because with several corners loaded the model takes the slow corner's clock-to-output for all of them.
if {[info exists ::env(VIEW_LIB)] && $::env(VIEW_LIB) != ""} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(VIEW_ODB)

  # Read the flow constraints without the port drivers
  # The model would otherwise count the clock port's driving cell into every arc.
  set ::write_views 1
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) != ""} {
    # Time the routed design through its tree, with the extracted wires
    # The SPEF is read after the constraints, since a load set after it is timed wrongly until it is read again.
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
  } else {
    read_sdc $::env(SDC_FILE)

    # Estimate the wires from the placement
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }

  # Drop the on-chip variation derates, because the level above applies its own to the block's arcs.
  unset_timing_derate

  write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
  puts "views: $::env(VIEW_CORNER) timing view in $::env(VIEW_LIB)"
  exit
}

read_db $::env(VIEW_ODB)

# Write the DEF
if {[info exists ::env(VIEW_DEF)] && $::env(VIEW_DEF) != ""} {
  write_def $::env(VIEW_DEF)
}

# Write the abstract of a partition
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) != ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: abstract in $::env(VIEW_LEF)"
}
