# Partition constraints of the 1.3 GHz grade, MBIST mode

# bist_active is left free here and in the functional mode, so both modes time the functional and the MBIST paths into the SRAMs.
set clock_period 769
source [file join [file dirname [info script]] gemv_clock.sdc]

# Scan and the clock gates' test enable are off during MBIST.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] gemv_partition_ports.sdc]
