# Engine constraints for the flow

# Leave test_mode and scan_en free here, so that the flow also repairs hold on the shift paths.
set clock_period 833
source [file join [file dirname [info script]] gemv_clock.sdc]
source [file join [file dirname [info script]] gemv_engine_interface.sdc]

source [file join [file dirname [info script]] gemv_engine_test.sdc]
