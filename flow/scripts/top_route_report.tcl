# Top global route completion and reports

# Route all nets again
# The incremental routes after the repairs leave a few gcell edges over capacity where the south spine meets the first partition row, and a full route clears them. The router writes its congestion report only when edges stay over capacity.
set congestion $::env(REPORTS_DIR)/congestion_final.rpt
file delete $congestion
global_route -congestion_report_file $congestion

# Count the gcell edges left over capacity
set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  set overflow [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "route: $overflow gcell edges over capacity"

# Report the routed estimate
source $::env(FLOW_SCRIPTS)/route_report.tcl
source $::env(FLOW_SCRIPTS)/top_clock_report.tcl
report_clock_slew route
report_flat_insertion route
report_port_groups route
