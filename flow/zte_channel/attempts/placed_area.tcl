# cell area of a placed database by kind, against its core
read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set count {}
set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {tapvpwrvgnd} $name]} {
    set kind tap
  } elseif {[regexp {diode} $name]} {
    set kind diode
  } elseif {[regexp {fill|decap} $name]} {
    continue
  } else {
    set kind logic
  }
  dict incr count $kind
  set cell [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[dict exists $area $kind]} {
    set cell [expr {$cell + [dict get $area $kind]}]
  }
  dict set area $kind $cell
}
set total 0.0
foreach kind [lsort [dict keys $area]] {
  puts [format "%-6s %6d cells %10.0f um2" $kind [dict get $count $kind] [dict get $area $kind]]
  set total [expr {$total + [dict get $area $kind]}]
}
puts [format "core %.2f x %.2f um, cells %.0f um2, %.2f%% of the core" [ord::dbu_to_microns [$core dx]] \
  [ord::dbu_to_microns [$core dy]] $total [expr {100.0 * $total / $core_area}]]
