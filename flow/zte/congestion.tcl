source [file join [file dirname [info script]] setup.tcl]

# overflow by band and layer
# Each global routing cell is counted in the band that holds its centre, with its demand above capacity on each
# routing layer.
set block [ord::get_db_block]
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} {
  error "the global route left no routing cell grid"
}
set xs [$gcells getGridX]
set ys [$gcells getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
set bands {south north middle}
set limits(south) [list $core_y0 $middle_y0]
set limits(north) [list $middle_y1 $core_y1]
set limits(middle) [list $middle_y0 $middle_y1]

set layers {}
foreach name {met1 met2 met3 met4 met5} {
  lappend layers [[$db getTech] findLayer $name]
}

foreach band $bands {
  foreach layer $layers {
    set overflow($band,[$layer getName]) 0
    set usage($band,[$layer getName]) 0
    set capacity($band,[$layer getName]) 0
  }
  set cells($band) 0
}
for {set j 0} {$j < [llength $ys] - 1} {incr j} {
  set y [ord::dbu_to_microns [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]]
  set band ""
  foreach name $bands {
    lassign $limits($name) y0 y1
    if {$y >= $y0 && $y < $y1} {
      set band $name
      break
    }
  }
  if {$band eq ""} continue
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    incr cells($band)
    foreach layer $layers {
      set name [$layer getName]
      set used [$gcells getUsage $layer $i $j]
      set free [$gcells getCapacity $layer $i $j]
      set usage($band,$name) [expr {$usage($band,$name) + $used}]
      set capacity($band,$name) [expr {$capacity($band,$name) + $free}]
      if {$used > $free} {
        set overflow($band,$name) [expr {$overflow($band,$name) + $used - $free}]
      }
    }
  }
}

set report [open [file join $::env(REPORTS_DIR) zte_band_overflow.rpt] w]
puts $report [format "%-8s %-6s %8s %10s %10s %9s" band layer gcells capacity usage overflow]
foreach band $bands {
  set total 0
  foreach layer $layers {
    set name [$layer getName]
    set total [expr {$total + $overflow($band,$name)}]
    puts $report [format "%-8s %-6s %8d %10.0f %10.0f %9.0f" $band $name $cells($band) $capacity($band,$name) \
      $usage($band,$name) $overflow($band,$name)]
  }
  puts $report [format "%-8s %-6s %8s %10s %10s %9.0f" $band all "" "" "" $total]
  puts "global route overflow in the $band band: $total"
}
close $report
