# Routed top timing of one mode

# Read the final layout with its extracted wires at each corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the mode's sign-off constraints against the built tree
source $::env(FLOW_SCRIPTS)/cts_report.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Write the worst paths of each corner for reading
set paths [open $::env(TIMING_PATHS) w]
close $paths
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $::env(TIMING_PATHS)
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $::env(TIMING_PATHS)
}

# Report the mode's slack at each corner
report_corner_slack "timing: $::env(TIMING_MODE)"

# Report the worst slack of each path group at each corner
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1]
    set groups {}
    foreach {line group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[0-9.]+)\s*$} $text] {
      lappend groups "$group $slack"
    }
    puts "timing: $::env(TIMING_MODE): $corner corner $check worst by group: [join $groups {, }] ps"
  }
}
