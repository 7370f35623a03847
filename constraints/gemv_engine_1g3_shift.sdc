# Engine constraints of the 1.3 GHz grade, scan shift: the same 10 ns shift as at 1.2 GHz

source [file join [file dirname [info script]] gemv_engine_shift.sdc]
