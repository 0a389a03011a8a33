source [file join [file dirname [info script]] setup.tcl]

proc place_fixed {inst x y orientation args} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation {*}$args
  $inst setPlacementStatus FIRM
}

# partitions, channel k in instance k, exactly where the sample pins below them expect them
set block [ord::get_db_block]
for {set k 0} {$k < 4} {incr k} {
  set inst [$block findInst u_channel_$k]
  if {$inst eq "NULL"} {
    error "partition instance u_channel_$k not found"
  }
  place_fixed $inst $partition_x($k) $partition_y R0 -exact
}

# zone SRAMs, with the lower row mirrored so that both 1RW ports face the middle channel
for {set zone 0} {$zone < $zones} {incr zone} {
  set inst [$block findInst [lindex $srams $zone]]
  if {$zone < $columns} {
    place_fixed $inst $sram_x($zone) $upper_row_y R0
  } else {
    place_fixed $inst $sram_x([expr {$zone - $columns}]) $lower_row_y MX
  }
  puts "zone $zone: [$inst getName] at [$inst getOrient] [format %.3f [ord::dbu_to_microns [lindex [$inst getLocation] 0]]] [format %.3f [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]"
}
