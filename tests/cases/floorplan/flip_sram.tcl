read_db $::env(DAMAGE_INPUT)

# the westmost SRAM of the upper row, turned to MX like the lower row
set block [ord::get_db_block]
set upper ""
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  if {$upper eq "" || [lindex [$inst getLocation] 1] > [lindex [$upper getLocation] 1] ||
      ([lindex [$inst getLocation] 1] == [lindex [$upper getLocation] 1] &&
       [lindex [$inst getLocation] 0] < [lindex [$upper getLocation] 0])} {
    set upper $inst
  }
}
if {$upper eq ""} {
  error "no SRAM in $::env(DAMAGE_INPUT)"
}
set origin [$upper getLocation]
$upper setPlacementStatus PLACED
$upper setOrient MX
$upper setLocation {*}$origin
$upper setPlacementStatus FIRM
puts "[$upper getName] turned to [$upper getOrient]"

write_db $::env(DAMAGE_OUTPUT)
