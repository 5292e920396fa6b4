# Speed grade floorplan hook

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] fences.tcl]
