# the trim stage's second ECO, sourced by flow/kit/eco.tcl as ECO_CLOCK_TCL (flow/zte/trim.mk), with the parasitics
# extracted after the first ECO's route (flow/zte/trim_edits.tcl): hold between the clocks as in the margins stage,
# before the kit's hold step mends what is left at every corner
source [file join [file dirname [info script]] clock_procs.tcl]
source [file join [file dirname [info script]] crossing_hold_eco.tcl]
