# Top final timing and clock reports

source $::env(FLOW_SCRIPTS)/route_final.tcl
source $::env(FLOW_SCRIPTS)/top_clock_report.tcl
report_reference final
report_flat_insertion final
report_port_groups final

# Count what the router's checks left
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "final: $markers router DRC markers, [check_antennas] antenna violations"
