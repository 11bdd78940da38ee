# Before global routing

source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] corner_rc.tcl]
