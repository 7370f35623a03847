# Constraints against the built clock tree

# Read the constraints again
# The flow's own copy of the constraints lacks the derates, and its port delays count from the mean clock arrival of an earlier stage.
source $::env(FLOW_SCRIPTS)/cts_report.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
