# Engine constraints of the 1.3 GHz grade, MBIST mode

# The MBIST select register is left free here and in the functional mode, so both modes time the functional and the MBIST paths into the SRAMs.
set clock_period 769
source [file join [file dirname [info script]] gemv_clock.sdc]

# Scan and the clock gates' test enable are off during MBIST.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] gemv_engine_interface.sdc]
source [file join [file dirname [info script]] gemv_engine_scan_ports.sdc]
