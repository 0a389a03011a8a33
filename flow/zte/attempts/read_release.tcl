# read registers free again for the clock tree and the repairs after it
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst getPlacementStatus] eq "LOCKED" && [regexp {u_zone_read\.(lower|upper)_word\[} $name]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released == 0} {
  error "read release: no locked read register found"
}
puts "read release: $released read registers released"

source [file join [file dirname [info script]] .. reports.tcl]
