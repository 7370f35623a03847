# Engine constraints of release 1.3 for the flow

source [file join [file dirname [info script]] gemv_engine.sdc]

# Paths into and out of the SRAMs
# The SRAMs' clocks pass their own clock gates, and the flow repairs the paths into and out of the SRAMs and
# into their gates' enables against 40 ps more than the sign-off modes see, as in the partition.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_uncertainty -setup 65 [get_pins {*/u_macro/clk */u_clock_gate/u_cell/CLK}]
  set_timing_derate -cell_delay -late 1.29 [get_lib_cells */fakeram*]
}
