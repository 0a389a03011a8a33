read_db $::env(DAMAGE_INPUT)

# bit 0 of zone 0, which enters on the north edge, moved to the south edge
set block [ord::get_db_block]
set term [$block findBTerm {zone_data[0]}]
if {$term eq "NULL" || [llength [$term getBPins]] == 0} {
  error "no placed port zone_data\[0\] in $::env(DAMAGE_INPUT)"
}
set die [$block getDieArea]
foreach bpin [$term getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $height}]
  }
}
puts "zone_data\[0\] moved to the south edge"

write_db $::env(DAMAGE_OUTPUT)
