# Partition constraints of the 1.3 GHz grade, functional mode

set clock_period 769
source [file join [file dirname [info script]] gemv_clock.sdc]

# Scan and the clock gates' test enable are off in functional operation.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] gemv_partition_ports.sdc]
