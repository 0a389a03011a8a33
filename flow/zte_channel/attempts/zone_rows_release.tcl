source flow/zte_channel/reports.tcl

# zone registers free again for the clock tree and routing repairs
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst getPlacementStatus] eq "LOCKED" && [regexp {^g_zone\[\d+\]\.zone_(lower|upper|previous)_e4\[} $name]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "released $released zone registers"
