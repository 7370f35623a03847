# Congestion and timing estimate of a placed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Route globally without a clock tree
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
