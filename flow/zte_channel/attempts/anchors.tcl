# compare array anchors
# The compare array is a crossbar of zones against slots in each half of the core. Zone z's half-word registers
# stand in column z, next to their pins, and each slot's extent registers in a row of its own across the columns,
# so that the placer puts every comparator where its zone column meets its slot row. The anchors are fixed during
# placement and released after it.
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

# zone columns
for {set zone 0} {$zone < $zones} {incr zone} {
  set x0 [expr {$core_x0 + $zone * $column_width}]
  set x1 [expr {$x0 + $column_width}]
  anchor [registers "^g_zone\\\[$zone\\\]\\.zone_lower_e4\\\["] $x0 $x1 [row_at [expr {$core_y0 + 10 * $dbu}]] $row_height
  anchor [registers "^g_zone\\\[$zone\\\]\\.zone_upper_e4\\\["] $x0 $x1 [row_at [expr {$core_y1 - 20 * $dbu}]] -$row_height
  anchor [registers "^g_zone\\\[$zone\\\]\\.zone_previous_e4\\\["] $x0 $x1 [row_at [expr {$core_y1 - 60 * $dbu}]] -$row_height
}

# slot rows
# Slots 1 to 8 are stacked up the southern half and slots 9 to 16 up the northern half. Slot 0, which reads the
# previous upper half-word, lies beside the northern zone registers.
set half [expr {($middle - $core_y0)}]
for {set slot 0} {$slot <= 16} {incr slot} {
  if {$slot == 0} {
    set y [expr {$core_y1 - 0.12 * $half}]
  } elseif {$slot <= 8} {
    set y [expr {$core_y0 + 0.12 * $half + ($slot - 1) * 0.11 * $half}]
  } else {
    set y [expr {$middle + 0.02 * $half + ($slot - 9) * 0.11 * $half}]
  }
  set extent {}
  foreach kind {lower upper} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend extent {*}[registers "^${kind}_e4\\\[[expr {8 * $slot + $bit}]\\\]"]
    }
  }
  set width [expr {16 * [[[lindex $extent 0] getMaster] getWidth] + 4 * 460}]
  set x0 [expr {($core_x0 + $core_x1 - $width) / 2}]
  anchor $extent $x0 $core_x1 [row_at $y] $row_height
}
puts "compare array anchors placed"
