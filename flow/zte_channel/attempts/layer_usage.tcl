# global route with the flow's resources and clock rules, and each layer's use by routing cell
read_db $::env(USAGE_ODB)
source flow/zte_channel/resources.tcl
set_routing_layers -signal met1-met4 -clock met1-met4
global_route -congestion_iterations 50 -allow_congestion

# one line a row of routing cells: its y in um, then for each layer the usage/capacity of every cell
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set gcells [$block getGCellGrid]
set ys [$gcells getGridY]
set columns [llength [$gcells getGridX]]
set output [open $::env(USAGE_MAP) w]
puts $output "$columns [llength $ys]"
for {set row 0} {$row < [llength $ys]} {incr row} {
  set line [ord::dbu_to_microns [lindex $ys $row]]
  foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    set cells {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend cells "[$gcells getUsage $layer $column $row]/[$gcells getCapacity $layer $column $row]"
    }
    append line " $name [join $cells ,]"
  }
  puts $output $line
}
close $output
