# Write one mode's constraints as they stand on the routed design

# The mode's files source one another and a procedure that refers the port budgets to the mean clock
# arrival. Read on the routed design with its tree and extracted wires, they are written out in one
# file that names the chosen reference pin, for a reader without those files.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
# The extracted wires are read first, so that the mean arrival is that of the routed tree.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
puts "handoff: [file tail $::env(TIMING_SDC)] written to $::env(SDC_OUT)"
