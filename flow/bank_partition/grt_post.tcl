source [file join [file dirname [info script]] stage_report.tcl]
write_stage_report 5_1_grt
