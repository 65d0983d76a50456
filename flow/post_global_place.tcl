source [file join [file dirname [info script]] place_capture.tcl]
source [file join [file dirname [info script]] place_gates.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
