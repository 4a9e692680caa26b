# After global placement

source [file join [file dirname [info script]] read_capture.tcl]
source [file join [file dirname [info script]] macro_inputs.tcl]
source [file join [file dirname [info script]] place_ties.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
