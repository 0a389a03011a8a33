read_db $::env(CUT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

source [file join [file dirname [info script]] root_driver.tcl]

# register name without bits, zone index and cell suffix, else logic or the port
proc root_name {root} {
  if {[string match "port *" $root]} {
    return [regsub {\[[0-9]+\]$} $root {}]
  }
  set name [$root getName]
  if {[regexp {^_[0-9]+_$} $name]} {
    return logic
  }
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  regsub {\$.*$} $name {} name
  regsub {^.*\.} $name {} name
  return $name
}

set classes {
  zone   {zone_upper_e4 zone_previous_e4 zone_lower_e4}
  extent {lower_e4 upper_e4 lower_e3 upper_e3}
  taps   {taps_e1 taps_e3}
  words  {word_e1 word_e2 inner_e1 inner_e2 outer_e1 outer_e2 outer_end_e1 outer_end_e2 tail_e2}
  logic  {logic hit_e4 hit_e5 any_e5 first_e5 slot_enable_e4}
}

proc class_of {name} {
  foreach {class names} $::classes {
    if {$name in $names} {
      return $class
    }
  }
  return other
}

# vertical tracks across the core, less the global route's reserve
set core [$block getCoreArea]
set tracks 0.0
foreach {name reserve} $::env(CUT_RESERVE) {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  set layer_tracks 0
  foreach x [lsort -integer -unique [$grid getGridX]] {
    if {$x >= [$core xMin] && $x <= [$core xMax]} {
      incr layer_tracks
    }
  }
  puts [format "%s: %d vertical tracks over the %.2f um core, reserve %.2f" $name $layer_tracks \
    [ord::dbu_to_microns [$core dx]] $reserve]
  set tracks [expr {$tracks + $layer_tracks * (1.0 - $reserve)}]
}

# usage map of a trial global route, rows south first
set map_rows {}
if {[info exists ::env(CUT_MAP)]} {
  set channel [open $::env(CUT_MAP) r]
  gets $channel header
  lassign $header map_columns map_count
  while {[gets $channel line] >= 0} {
    lappend map_rows $line
  }
  close $channel
  set row_pitch [expr {double([[$block getDieArea] dy]) / $map_count}]
}
set half_band [ord::microns_to_dbu 40]

foreach line $::env(CROSSING_LINES) {
  set y [ord::microns_to_dbu $line]
  array unset count
  array unset names
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set box [$net getTermBBox]
    if {$box eq "NULL" || [$box yMin] >= $y || [$box yMax] <= $y} {
      continue
    }
    set name [root_name [root_driver $net]]
    incr count([class_of $name])
    incr names($name)
    incr total
  }
  puts [format "y %s um: %d crossing nets, %.2f routing tracks a net" $line $total [expr {$tracks / $total}]]
  foreach class {zone extent taps words logic other} {
    set members {}
    foreach name [lsort [array names names]] {
      if {[class_of $name] eq $class} {
        lappend members "$name $names($name)"
      }
    }
    puts [format "  %-6s %5d  %s" $class [expr {[info exists count($class)] ? $count($class) : 0}] [join $members {, }]]
  }

  if {[llength $map_rows]} {
    set peak 0.0
    set over 0
    set cells 0
    set band_used 0.0
    set band_free 0.0
    for {set row 0} {$row < [llength $map_rows]} {incr row} {
      set centre [expr {($row + 0.5) * $row_pitch}]
      if {abs($centre - $y) > $half_band} {
        continue
      }
      foreach cell [lindex $map_rows $row] {
        lassign [split $cell /] - - used free
        set band_used [expr {$band_used + $used}]
        set band_free [expr {$band_free + $free}]
        if {$free > 0} {
          set peak [expr {max($peak, $used / $free)}]
          if {$used > $free} {
            incr over
          }
        }
        incr cells
      }
    }
    puts [format "  met2 and met4 within 40 um: %.0f%% of capacity, peak %.0f%%, %d of %d routing cells over" \
      [expr {100 * $band_used / $band_free}] [expr {100 * $peak}] $over $cells]
  }
}
