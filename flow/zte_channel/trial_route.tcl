# trial global route of the partition after its clock tree, with the flow's reserves
# The flow's own global route drops the clock nets' non-default rules one at a time on congestion, which takes an
# hour at this size, so the trial takes them off at once and reports the overflow that remains.
read_db $::env(CHANNEL_TRIAL_ODB)
source [file join [file dirname [info script]] resources.tcl]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_routing_layers -signal met1-met4 -clock met1-met4
global_route -congestion_iterations 10 -allow_congestion -verbose

# usage of each routing cell
# One line per row of routing cells, south first, each cell as horizontal usage/capacity and vertical
# usage/capacity summed over met1 and met3, and met2 and met4.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set gcells [$block getGCellGrid]
set columns [llength [$gcells getGridX]]
set rows [llength [$gcells getGridY]]
set output [open $::env(CHANNEL_TRIAL_MAP) w]
puts $output "$columns $rows"
for {set row 0} {$row < $rows} {incr row} {
  set cells {}
  for {set column 0} {$column < $columns} {incr column} {
    set figures {}
    foreach layers {{met1 met3} {met2 met4}} {
      set used 0.0
      set free 0.0
      foreach name $layers {
        set layer [$tech findLayer $name]
        set used [expr {$used + [$gcells getUsage $layer $column $row]}]
        set free [expr {$free + [$gcells getCapacity $layer $column $row]}]
      }
      lappend figures $used $free
    }
    lappend cells [join $figures /]
  }
  puts $output [join $cells " "]
}
close $output
