# after the grid: its straps at the macros' pins, then the top's pins
source [file join [file dirname [info script]] pdn_check.tcl]
source [file join [file dirname [info script]] pin_place.tcl]
