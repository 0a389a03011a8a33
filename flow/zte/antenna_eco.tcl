# antenna buffers
# The detailed router reaches some inputs by one met3 or met5 run of several hundred microns that the global route
# did not foresee, past the limit of one diode (runs/antenna-diodes.rst). Each such input other than a buffer or a
# clock pin gets a buf_8 beside it, whose gate is over four times a partition pin's, and the net's diode stays on the
# long side. The long net keeps its wire, so the router only mends its end. Rerouted whole, 51 such nets in the
# north band left 4,975 router violations after six passes.
set antenna_report [file join $::env(REPORTS_DIR) eco_antennas_routed.log]
check_antennas -report_file $antenna_report
set antenna_pins {}
set channel [open $antenna_report r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)} $line -> pin master]} {
    set current [expr {[regexp {__(clk)?buf_\d+$|__diode_2$} $master] ? "" : $pin}]
  } elseif {[regexp {\(VIOLATED\)} $line] && $current ne "" && $current ni $antenna_pins} {
    lappend antenna_pins $current
  }
}
close $channel

set antenna_master [lindex [get_lib_cells */sky130_fd_sc_hd__buf_8] 0]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach name $antenna_pins {
  set pin [get_pins $name]
  if {[get_property $pin is_clock]} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $antenna_master -load_pins $pin -buffer_name eco_antenna -net_name eco_antenna_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The buffers are legalized here and left out of the changed cells, whose nets the ECO stage unroutes.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "antenna eco: [llength $antenna_pins] inputs over the limit, [expr {[llength [$block getInsts]] - [dict size $before]}] buf_8 inserted"
