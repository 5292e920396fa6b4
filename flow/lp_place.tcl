# Low-power part global placement hook

source [file join [file dirname [info script]] grade_place.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
