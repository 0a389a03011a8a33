# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The met4 straps run the full height of the die and are the partition's supply pins, which the top's horizontal
# met5 straps cross and join. They alternate every 27.6 um (30 met4 tracks), centred on the core, which leaves
# nine tenths of met4 to the long north-south data routes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set strap_width 1.6
set strap_pitch 55.2
set straps [expr {int(floor($core_width / ($strap_pitch / 2)))}]
set strap_offset [expr {($core_width - ($straps - 1) * $strap_pitch / 2 - $strap_width) / 2}]

define_pdn_grid -name channel -voltage_domains CORE -pins met4
add_pdn_stripe -grid channel -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid channel -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid channel -layers {met1 met4}
