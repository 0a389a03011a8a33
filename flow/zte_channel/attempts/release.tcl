source flow/zte_channel/reports.tcl

# anchors free again for the clock tree and routing repairs
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set anchor {^(g_zone\[\d+\]\.zone_(lower|upper|previous)_e4|(lower|upper)_e4)\[}
  if {[$inst getPlacementStatus] eq "LOCKED" && [regexp $anchor $name]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "released $released anchors"
