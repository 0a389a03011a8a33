# zone register rows
# The placer lays each half's segment extents out by slot from west to east, following the sample pins. Zone z's
# half-word registers stand in a row of their own across the core, so that every comparator can sit where its zone
# row meets its slot's column, and the zone bits run east and west instead of up through the compare array. The
# rows are fixed during global placement and released after detailed placement.
source flow/zte_channel/setup.tcl
# the flow sources hooks inside a procedure, and the procedures below share these
global rows row_orient used row_height

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set middle [expr {($core_y0 + $core_y1) / 2}]
set zones [llength [get_ports {res_hit[*]}]]
set column_width [expr {($core_x1 - $core_x0) / $zones}]

# free row intervals
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] [[$row getBBox] xMin] [[$row getBBox] xMax]]
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set rows [lsort -integer -index 0 $rows]
set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
foreach row $rows {
  set used([lindex $row 0]) {}
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {[info exists used($y)]} {
        lappend used($y) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# first free place at or after x in the row at y, within the span
proc free_place {y x width span_x1} {
  upvar #0 used used
  set site 460
  set x [expr {($x / $site) * $site}]
  while {$x + $width <= $span_x1} {
    set clash ""
    foreach interval $used($y) {
      lassign $interval x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set clash $x1
        break
      }
    }
    if {$clash eq ""} {
      return $x
    }
    set x [expr {(($clash + $site - 1) / $site) * $site}]
  }
  return ""
}

# fills the rows from y upward (or downward) within a span, in order
proc anchor {insts span_x0 span_x1 y step} {
  upvar #0 used used
  upvar #0 row_orient row_orient
  set x $span_x0
  foreach inst $insts {
    # room to the right for a larger flop, should repair resize it
    set width [expr {[[$inst getMaster] getWidth] + 6 * 460}]
    while {1} {
      if {![info exists used($y)]} {
        error "no row left for [$inst getName]"
      }
      set place [free_place $y $x $width $span_x1]
      if {$place ne ""} {
        break
      }
      set y [expr {$y + $step}]
      set x $span_x0
    }
    $inst setOrient $::row_orient($y)
    $inst setLocation $place $y
    $inst setPlacementStatus LOCKED
    lappend used($y) [list $place [expr {$place + $width}]]
    set x [expr {$place + $width}]
  }
}

proc registers {pattern} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend result $inst
    }
  }
  if {$result eq {}} {
    error "no register matches $pattern"
  }
  return $result
}

proc row_at {y} {
  set best [lindex $::rows 0 0]
  foreach row $::rows {
    if {[lindex $row 0] <= $y} {
      set best [lindex $row 0]
    }
  }
  return $best
}


# spread over whole rows, in order, from y towards the middle
proc spread {insts y step} {
  upvar #0 used used
  upvar #0 row_orient row_orient
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set x1 [$core xMax]
  set width [[[lindex $insts 0] getMaster] getWidth]
  set per_row [expr {int(($x1 - $x0) / ($width + 4 * 460))}]
  set rows_needed [expr {([llength $insts] + $per_row - 1) / $per_row}]
  set per_row [expr {([llength $insts] + $rows_needed - 1) / $rows_needed}]
  set pitch [expr {($x1 - $x0) / $per_row}]
  set index 0
  foreach inst $insts {
    set column [expr {$index % $per_row}]
    set x [expr {$x0 + int($column * $pitch)}]
    set row_y [expr {$y + ($index / $per_row) * $step}]
    set place [free_place $row_y $x [expr {[[$inst getMaster] getWidth] + 2 * 460}] $x1]
    if {$place eq ""} {
      set place [free_place $row_y $x0 [expr {[[$inst getMaster] getWidth] + 2 * 460}] $x1]
    }
    if {$place eq ""} {
      error "no place in the row at $row_y for [$inst getName]"
    }
    $inst setOrient $row_orient($row_y)
    $inst setLocation $place $row_y
    $inst setPlacementStatus LOCKED
    lappend used($row_y) [list $place [expr {$place + [[$inst getMaster] getWidth]}]]
    incr index
  }
  return [expr {$y + $rows_needed * $step}]
}

# rows from each edge inward, zone 0 nearest the edge
set half [expr {$middle - $core_y0}]
set pitch [expr {double($::env(CHANNEL_ZONE_ROW_PITCH)) * $dbu}]
set start [expr {double($::env(CHANNEL_ZONE_ROW_START)) * $dbu}]
for {set zone 0} {$zone < $zones} {incr zone} {
  spread [registers "^g_zone\\\[$zone\\\]\\.zone_lower_e4\\\["] [row_at [expr {$core_y0 + $start + $zone * $pitch}]] $row_height
  set upper [registers "^g_zone\\\[$zone\\\]\\.zone_upper_e4\\\["]
  set previous [registers "^g_zone\\\[$zone\\\]\\.zone_previous_e4\\\["]
  spread [concat $upper $previous] [row_at [expr {$core_y1 - $start - $zone * $pitch}]] -$row_height
}
puts "zone register rows placed"
