# Engine constraints, scan shift

set clock_period 10000
source [file join [file dirname [info script]] gemv_clock.sdc]

# Shift runs with every chain selected and every clock gate open.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] gemv_engine_interface.sdc]

# Scan ports, a quarter period each way for the tester
set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
