read_db $::env(DAMAGE_INPUT)

# the eastmost partition moved 15 um east, which widens its channel to 35 um
set block [ord::get_db_block]
set partition [$block findInst u_channel_3]
if {$partition eq "NULL"} {
  error "no u_channel_3 in $::env(DAMAGE_INPUT)"
}
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + 15 * [$block getDbUnitsPerMicron]}] $y
$partition setPlacementStatus FIRM
puts "u_channel_3 moved to x [expr {[lindex [$partition getLocation] 0] / double([$block getDbUnitsPerMicron])}] um"

write_db $::env(DAMAGE_OUTPUT)
