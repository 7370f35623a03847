# Slack of the counters and the command decode

# Read a routed top with its extracted wires at each corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(FLOW_SCRIPTS)/cts_report.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Report the worst path into each group of the command unit's registers
set groups {
  "ERR_ACT[0]" u_command_unit.error_act[0]*/D
  "ERR_ACT[15:1]" {u_command_unit.error_act[1]*/D u_command_unit.error_act[2]*/D u_command_unit.error_act[3]*/D
    u_command_unit.error_act[4]*/D u_command_unit.error_act[5]*/D u_command_unit.error_act[6]*/D
    u_command_unit.error_act[7]*/D u_command_unit.error_act[8]*/D u_command_unit.error_act[9]*/D}
  "ERR_FILL[0]" u_command_unit.error_fill[0]*/D
  "OVERFLOW[4:0]" {u_command_unit.overflow[0]*/D u_command_unit.overflow[1]*/D u_command_unit.overflow[2]*/D
    u_command_unit.overflow[3]*/D u_command_unit.overflow[4]*/D}
  "all counters" {u_command_unit.error_act*/D u_command_unit.error_fill*/D u_command_unit.overflow*/D}
  "command state" u_command_unit.state*/D
  "command beat release" {u_ingress.occupied*/D u_ingress.act_tready*/D}
}
foreach corner $::env(CORNERS) {
  foreach {label pattern} $groups {
    set pins [get_pins -hierarchical $pattern]
    foreach {check delay} {setup max hold min} {
      set path [find_timing_paths -path_delay $delay -scenes $corner -to $pins]
      puts [format "slack: %s %s %s %.1f ps, from %s to %s" $corner $check $label \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Write the worst counter paths for reading
set paths [open $::env(TIMING_PATHS) w]
close $paths
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner \
    -to [get_pins -hierarchical {u_command_unit.error_act*/D u_command_unit.error_fill*/D u_command_unit.overflow*/D}] \
    -group_path_count 10 -endpoint_path_count 1 -fields {cap slew} -digits 1 >> $::env(TIMING_PATHS)
}
