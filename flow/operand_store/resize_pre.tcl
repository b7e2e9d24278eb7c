source [file join [file dirname [info script]] scan_enable_free.tcl]
source [file join [file dirname [info script]] arm_repeaters.tcl]
