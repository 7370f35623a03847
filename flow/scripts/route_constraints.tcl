# Constraints against the built clock tree

# Read the constraints again
# The port delays of the flow's own copy count from the mean clock arrival of an earlier stage, or from the ideal clock before the tree.
source $::env(FLOW_SCRIPTS)/cts_report.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
