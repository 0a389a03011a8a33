# plan, in um
set south_band 150.0
set north_band 170.0
set middle_channel 90.0
set partition_channel 20.0
set west_channel 20.0
# At 60 um the bank gap beside P1 overflowed at global route.
set bank_gap 100.0
set column_gap 60.0
set die_margin_x 5.52
set die_margin_y 5.44

# kit grids
set site_width 0.46
set row_height 2.72
set grid 0.005

# Each SRAM row is moved by up to half a routing cell to put its top edge 1 um above a cell boundary, because a
# few um above one left too little capacity at its pins.
set gcell 6.9
set gcell_offset 1.0

# masters
set db [ord::get_db]
set sram_master [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set channel_master [$db findMaster zte_channel]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set channel_width [ord::dbu_to_microns [$channel_master getWidth]]
set channel_height [ord::dbu_to_microns [$channel_master getHeight]]

# zones, one SRAM each
# The upper row holds the zones that enter the partitions on their north edges.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
set zones [llength $srams]
if {$zones < 6 || $zones > 8} {
  error "expected 6 to 8 zone SRAMs, found $zones"
}
set columns [expr {($zones + 1) / 2}]

# rows of the middle band
set core_x0 $die_margin_x
set core_y0 $die_margin_y
proc on_gcell {y height} {
  upvar gcell gcell gcell_offset offset grid grid
  set top [expr {$y + $height - $offset}]
  set top [expr {round($top / $gcell) * $gcell + $offset}]
  return [expr {round(($top - $height) / $grid) * $grid}]
}
set lower_row_y [on_gcell [expr {$core_y0 + $south_band}] $sram_height]
set upper_row_y [on_gcell [expr {$lower_row_y + $sram_height + $middle_channel}] $sram_height]
set partition_y [expr {$core_y0 + floor(($lower_row_y - $core_y0) / $row_height) * $row_height}]
set middle_y0 $partition_y
set middle_y1 [expr {max($upper_row_y + $sram_height, $partition_y + $channel_height)}]

# columns, west to east, on the site grid, so that the partitions' pins fall on the top's tracks
# The westmost partition leaves a channel too, for the clock, reset and test pins on its west edge.
proc on_site {x} {
  upvar site_width site_width
  return [expr {round($x / $site_width) * $site_width}]
}
set partition_x(0) [on_site [expr {$core_x0 + $west_channel}]]
set partition_x(1) [on_site [expr {$partition_x(0) + $channel_width + $partition_channel}]]
set bank_x0 [on_site [expr {$partition_x(1) + $channel_width + $bank_gap}]]
for {set column 0} {$column < $columns} {incr column} {
  set sram_x($column) [on_site [expr {$bank_x0 + $column * ($sram_width + $column_gap)}]]
}
set bank_x1 [expr {$sram_x([expr {$columns - 1}]) + $sram_width}]
set partition_x(2) [on_site [expr {$bank_x1 + $bank_gap}]]
set partition_x(3) [on_site [expr {$partition_x(2) + $channel_width + $partition_channel}]]
set bank_centre [expr {($bank_x0 + $bank_x1) / 2}]

# core and die
set core_rows [expr {int(ceil(($middle_y1 + $north_band - $core_y0) / $row_height - 1e-6))}]
set core_sites [expr {int(ceil(($partition_x(3) + $channel_width - $core_x0) / $site_width - 1e-6))}]
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set die_x1 [expr {$core_x1 + $die_margin_x}]
set die_y1 [expr {$core_y1 + $die_margin_y}]
