source [file join [file dirname [info script]] clock_report.tcl]
write_clock_report 5_1_grt
