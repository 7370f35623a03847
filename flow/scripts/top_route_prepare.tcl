# Top global route preparation

# Estimate the wires before the constraints are read again
# The port delays count from the clock pin nearest the mean arrival, chosen as the constraints are read. Read without wires, they picked an SRAM clock pin that stood 20 ps later than the registers once routed, and hold repair left the fill inputs short.
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/route_prepare.tcl
source $::env(FLOW_SCRIPTS)/top_clock_report.tcl
report_reference route
