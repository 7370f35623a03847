# Partition constraints of release 1.3 for the flow

source [file join [file dirname [info script]] gemv_partition.sdc]

# Paths into and out of the SRAMs
# The specification keeps 40 ps of setup slack on every functional path into or out of an SRAM, and each SRAM
# clock now passes its own clock gate. A gate enable that arrives late removes the SRAM's clock edge and loses
# the access, as a late chip enable does, so the path into the gate's enable is a path into the SRAM too. Once
# the tree is built, the flow repairs all these paths against 40 ps more: more uncertainty at the SRAM clock
# pins and at the clock pins of their gates, and a late derate of 1.29 on the SRAMs in place of 1.10, which
# adds 40 ps to their clock-to-output of 218 ps. The sign-off modes keep the plain figures.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_uncertainty -setup 65 [get_pins {*/u_macro/clk */u_clock_gate/u_cell/CLK}]
  set_timing_derate -cell_delay -late 1.29 [get_lib_cells */fakeram*]
}
