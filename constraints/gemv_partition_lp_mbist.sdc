# Partition constraints of release 1.3, MBIST mode
# Release 1.3 keeps the clock, ports and modes of release 1.2.

source [file join [file dirname [info script]] gemv_partition_mbist.sdc]
