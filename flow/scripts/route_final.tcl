# Final timing at both corners

# Annotate each corner with the extracted wires
# The platform has one set of extraction rules, so both corners read the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints against the routed tree
source $::env(FLOW_SCRIPTS)/route_constraints.tcl
report_clock_tree final
report_clock_slew final
report_sram_clocks final
report_corner_slack final
