read_db $::env(HPWL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bounding boxes of the signal and clock nets
set horizontal 0
set vertical 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$net getTermBBox]
  if {$box eq "NULL"} {
    continue
  }
  incr horizontal [$box dx]
  incr vertical [$box dy]
}
puts [format "hpwl horizontal %.1f mm, vertical %.1f mm" \
  [expr {$horizontal / double($dbu) / 1000.0}] [expr {$vertical / double($dbu) / 1000.0}]]
