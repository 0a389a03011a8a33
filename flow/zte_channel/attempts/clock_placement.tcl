# clock slew at register clock pins and clock arrival at port registers, at placement parasitics
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock slew: worst %.3f ns at %s" $worst_slew $worst_pin]

# port registers by name
# Synthesis names the sample port registers taps_e1.
set port_registers [get_cells -regexp \
  {(g_zone\[\d\]\.zone_(lower|upper)_e4|taps_e1|word_e1|valid_e1|start_e1|rec_last_e3|res_hit|res_first)\[?.*}]
set arrivals {}
foreach pin [get_pins -of_objects $port_registers -filter "is_clock==1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
}
if {[llength $arrivals] == 0} {
  error "clock placement: no port register found"
}
set sum 0.0
foreach item $arrivals {
  set sum [expr {$sum + [lindex $item 1]}]
}
set mean [expr {$sum / [llength $arrivals]}]
set worst 0.0
set worst_name ""
foreach item $arrivals {
  set distance [expr {abs([lindex $item 1] - $mean)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_name [lindex $item 0]
  }
}
set sorted [lsort -real -index 1 $arrivals]
puts [format "port registers: %d, clock arrival %.3f to %.3f ns, mean %.3f, largest distance from it %.3f ns at %s" \
  [llength $arrivals] [lindex $sorted 0 1] [lindex $sorted end 1] $mean $worst $worst_name]
