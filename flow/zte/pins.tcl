source [file join [file dirname [info script]] setup.tcl]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc edge_span {x0 x1} {
  return [format "%.3f-%.3f" $x0 $x1]
}

# samples of each partition, each straight below the partition's own pin
set met2 [[$db getTech] findLayer met2]
set pin_width [ord::dbu_to_microns [$met2 getWidth]]
set samples [llength [lsearch -all [lmap mterm [$channel_master getMTerms] {$mterm getName}] {smp_data\[*}]]
for {set k 0} {$k < 4} {incr k} {
  for {set bit 0} {$bit < $samples} {incr bit} {
    set box [lindex [[lindex [[$channel_master findMTerm "smp_data\[$bit\]"] getMPins] 0] getGeometry] 0]
    set x [expr {$partition_x($k) + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name "smp_data\[[expr {$samples * $k + $bit}]\]" -layer met2 -location [list $x 0.5] \
      -pin_size [list $pin_width 1.0]
  }
}

# scan chains of each partition, below it
for {set k 0} {$k < 4} {incr k} {
  set chains {}
  for {set chain [expr {4 * $k}]} {$chain < 4 * ($k + 1)} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set x0 [expr {$partition_x($k) + 10.0}]
  set x1 [expr {$partition_x($k) + $channel_width - 10.0}]
  set_io_pin_constraint -pin_names $chains -region bottom:[edge_span $x0 $x1]
}

# sample controls, clock, reset and test at the centre of the south edge
set controls [port_names {smp_valid smp_start smp_offset* clk rst_n scan_en test_mode}]
for {set chain 16} {$chain < 20} {incr chain} {
  lappend controls "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $controls \
  -region bottom:[edge_span [expr {$bank_centre - 60.0}] [expr {$bank_centre + 60.0}]] -group -order

# trigger event above the centre of the bank
set event [port_names {evt_valid evt_data*}]
set_io_pin_constraint -pin_names $event \
  -region top:[edge_span [expr {$bank_centre - 60.0}] [expr {$bank_centre + 60.0}]] -group -order

# axi4-lite, its clock and reset at the west end, within the north band
set axi [concat [port_names {axi_clk axi_rst_n}] [port_names s_axi_*]]
set_io_pin_constraint -pin_names $axi -region left:[edge_span [expr {$middle_y1 + 2.0}] [expr {$core_y1 - 2.0}]]

place_pins -hor_layers met3 -ver_layers met2
