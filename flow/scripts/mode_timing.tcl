# Placed timing of one mode

# Read the placed design with a mode's sign-off constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate the wires from the placement
estimate_parasitics -placement

# Write the worst paths of each group for reading
set paths $::env(TIMING_PATHS)
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew input_pins} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -digits 1 >> $paths

# Count the failing endpoints
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
}

# Report the mode's figures
set setup_slack [sta::format_time [sta::worst_slack_cmd max] 1]
set total [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold_slack [sta::format_time [sta::worst_slack_cmd min] 1]
puts [format "timing: %-14s %-6s setup wns %7s tns %8s failing %4d, hold wns %6s (ps)" \
  $::env(DESIGN_NAME) $::env(TIMING_MODE) $setup_slack $total $failing $hold_slack]
