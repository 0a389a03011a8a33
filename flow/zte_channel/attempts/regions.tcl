# compare halves
# The registers of each half of the compare array are held to their half of the core: the lower half-words and the
# extents of slots 1 to 8 in the south, the upper and previous half-words and the extents of slots 0 and 9 to 16 in
# the north. Other cells may go anywhere.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set halves {}
foreach {name y0 y1} [list south_compare [$core yMin] $middle north_compare $middle [$core yMax]] {
  if {[$block findRegion $name] ne "NULL"} {
    continue
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $y0 [$core xMax] $y1
  set group [odb::dbGroup_create $region $name]
  dict set halves $name $group
}

proc compare_half {slot} {
  if {$slot >= 1 && $slot <= 8} {
    return south_compare
  }
  return north_compare
}

foreach {name group} $halves {
  set count 0
  foreach inst [$block getInsts] {
    # odb keeps the escapes of the netlist's bracketed names
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_zone\[\d+\]\.zone_lower_e4\[} $inst_name]} {
      set half south_compare
    } elseif {[regexp {^g_zone\[\d+\]\.zone_(upper|previous)_e4\[} $inst_name]} {
      set half north_compare
    } elseif {[regexp {^(lower|upper)_e4\[(\d+)\]} $inst_name -> kind bit]} {
      set half [compare_half [expr {$bit / 8}]]
    } else {
      continue
    }
    if {$half eq $name} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no register found for $name"
  }
  puts "$name: $count registers"
}
