# the top's own ECO edits, sourced by flow/kit/eco.tcl as ECO_CLOCK_TCL
source [file join [file dirname [info script]] clock_eco.tcl]
source [file join [file dirname [info script]] antenna_eco.tcl]
