# Partition constraints, scan shift

set clock_period 10000
source [file join [file dirname [info script]] gemv_clock.sdc]

# Shift runs with every chain selected and every clock gate open.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] gemv_partition_ports.sdc]
