set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Each list of ports is spread evenly over a span of one edge, in order, one port to a track.
proc place_row {ports layer_name edge from to} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length 1.0
  if {$edge in {north south}} {
    set tracks [lsort -integer -unique [$grid getGridX]]
  } else {
    set tracks [lsort -integer -unique [$grid getGridY]]
  }
  set free {}
  foreach track $tracks {
    if {$track >= $from * $dbu && $track <= $to * $dbu} {
      lappend free $track
    }
  }
  set count [llength $ports]
  if {$count > [llength $free]} {
    error "$count ports do not fit on [llength $free] $layer_name tracks of the $edge edge"
  }
  set step [expr {double([llength $free]) / $count}]
  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "no port $port"
    }
    set track [expr {[lindex $free [expr {int(($index + 0.5) * $step)}]] / double($dbu)}]
    switch $edge {
      north { set location [list $track [expr {[$die yMax] / double($dbu) - $length / 2}]] }
      south { set location [list $track [expr {[$die yMin] / double($dbu) + $length / 2}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $track] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $track] }
    }
    if {$edge in {north south}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

# The bits of a bus port, lowest first.
proc bits {bus} {
  set count [llength [get_ports "${bus}\[*\]"]]
  if {$count == 0} {
    error "no port $bus"
  }
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

set zones [llength [bits res_hit]]
set samples 16
set columns $samples
set sample_bits [expr {[llength [bits smp_data]] / $samples}]
set slot_bits [expr {[llength [bits res_first]] / $zones}]
set north_zones {}
set south_zones {}
for {set zone 0} {$zone < $zones} {incr zone} {
  if {$zone < ($zones + 1) / 2} {
    lappend north_zones $zone
  } else {
    lappend south_zones $zone
  }
}

# The zone bits of each column, for an edge that carries the given zones.
proc zone_columns {edge_zones columns} {
  set result {}
  foreach half {0 1} {
    set words {}
    foreach zone $edge_zones {
      for {set bit 0} {$bit < 32} {incr bit} {
        lappend words "zone_data\[[expr {64 * $zone + 32 * $half + $bit}]\]"
      }
    }
    set per_column [expr {[llength $words] / ($columns / 2)}]
    for {set column 0} {$column < $columns / 2} {incr column} {
      lappend result [lrange $words [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    }
  }
  return $result
}

set vertical_layer met2
set horizontal_layer met3
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# south edge
# Column i holds sample i and its share of the zone words of zones 4 to 7, lower words in the west half and upper
# words in the east half. The sample controls and rec_last sit between the halves.
set zone_bits [zone_columns $south_zones $columns]
set sample_ports [bits smp_data]
set south {}
for {set column 0} {$column < $columns} {incr column} {
  if {$column == $columns / 2} {
    lappend south smp_valid smp_start {*}[bits rec_last]
  }
  lappend south {*}[lrange $sample_ports [expr {$column * $sample_bits}] [expr {($column + 1) * $sample_bits - 1}]]
  lappend south {*}[lindex $zone_bits $column]
}
place_row $south $vertical_layer south $core_west $core_east

# north edge
# Zones 0 to 3 enter in the same columns, and the results leave between the halves.
set results {}
for {set zone 0} {$zone < $zones} {incr zone} {
  lappend results "res_hit\[$zone\]"
  lappend results {*}[lrange [bits res_first] [expr {$zone * $slot_bits}] [expr {($zone + 1) * $slot_bits - 1}]]
}
set zone_bits [zone_columns $north_zones $columns]
set north {}
for {set column 0} {$column < $columns} {incr column} {
  if {$column == $columns / 2} {
    lappend north {*}$results
  }
  lappend north {*}[lindex $zone_bits $column]
}
place_row $north $vertical_layer north $core_west $core_east

# west edge
# Clock, reset and test ports sit at mid height, level with the top's clock trunk in the middle channel, so that the
# partition's tree starts at the middle of its long axis.
set west [concat [bits scan_in] rst_n clk scan_en [bits scan_out]]
place_row $west $horizontal_layer west [expr {$middle - 30.0}] [expr {$middle + 30.0}]

# every port placed
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place"
  }
}
