# Engine constraints, MBIST mode

# The MBIST select register is left free here and in the functional mode, so both modes time the functional and the MBIST paths into the SRAMs.
set clock_period 833
source [file join [file dirname [info script]] gemv_clock.sdc]

# Scan and the clock gates' test enable are off during MBIST.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] gemv_engine_interface.sdc]

# Scan ports
# Scan data is not used at speed, so the scan ports leave most of the period to the chains' ends.
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
