# constraints that match nothing
# OpenSTA only warns when an SDC query finds no object, so the stage logs written so far are searched for those
# warnings, and any one of them stops the flow.
set unmatched {}
foreach log [lsort [glob -nocomplain -directory $::env(LOG_DIR) *.log]] {
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {STA-(0363|0366|0367|0473)} $line]} {
      lappend unmatched "[file tail $log]: [string trim $line]"
    }
  }
  close $channel
}
if {[llength $unmatched]} {
  error "[llength $unmatched] constraints match nothing, among them [lrange $unmatched 0 2]"
}
puts "check: every constraint matches an object"
