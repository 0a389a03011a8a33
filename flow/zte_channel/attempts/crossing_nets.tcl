read_db $::env(CROSSING_ODB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] root_driver.tcl]

# nets whose pins lie on both sides of each line, by root
foreach line $::env(CROSSING_LINES) {
  set y [ord::microns_to_dbu $line]
  array unset count
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set box [$net getTermBBox]
    if {$box eq "NULL" || [$box yMin] >= $y || [$box yMax] <= $y} {
      continue
    }
    set root [root_driver $net]
    if {[string match "port *" $root]} {
      set key $root
    } elseif {[regexp {^_[0-9]+_$} [$root getName]]} {
      set key "logic [regsub {_[0-9]+$} [[$root getMaster] getName] {}]"
    } else {
      set key [regsub -all {[0-9]+} [$root getName] {}]
    }
    incr count($key)
    incr total
  }
  puts "y $line um: $total nets"
  foreach key [lsort -command {apply {{a b} {upvar count count; expr {$count($b) - $count($a)}}}} [array names count]] {
    puts [format "  %5d %s" $count($key) $key]
  }
}
