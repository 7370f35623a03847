# Test controls and scan ports
# test_mode and scan_en change only between test patterns, and scan data is not used at speed, so these ports leave most of the period to the logic.
set_input_delay {*}$outside -max 100 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Give test_mode and scan_en 12 cycles (9,996 ps), within the 10 ns shift period, and keep their hold check on the launching edge.
# Proof: the tester changes them only between patterns, which run at the shift clock or slower, and every sign-off
# mode holds both by case analysis (0 in func and mbist, 1 in shift), so no mode has a path that starts with their change.
set_multicycle_path -setup 12 -from [get_ports {test_mode scan_en}]
set_multicycle_path -hold 11 -from [get_ports {test_mode scan_en}]

# Paths into the SRAMs
# The specification keeps 40 ps of setup slack on every functional path into an SRAM. Once the tree is built,
# the flow repairs those paths against 40 ps more uncertainty at the SRAM clock pins; the sign-off modes keep
# the plain 25 ps. The routed top had 32.1 ps at u_act_buf1's address without it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_uncertainty -setup 65 [get_pins */u_macro/clk]
}
