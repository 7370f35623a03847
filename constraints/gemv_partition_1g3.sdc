# Partition constraints of the 1.3 GHz grade for the flow

# Leave test_mode and scan_en free here, so that the flow also repairs hold on the shift paths.
set clock_period 769
source [file join [file dirname [info script]] gemv_clock.sdc]
source [file join [file dirname [info script]] gemv_partition_ports.sdc]
