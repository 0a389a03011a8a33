source [file join [file dirname [info script]] setup.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The met5 straps carry the current of the partitions and the SRAMs from the ends of the strip, so they are wide.
# At 8.4 um and centred on a met5 track, a strap takes three signal tracks. Straps that reach the die's edge get
# supply pins there, where the chip grid continues them.
set strap_width 8.4
set strap_pitch 108.8

# The wires to the partitions' clock, reset and test pins, at mid height on their west edges, cross the
# partitions on met5, so a gap between two straps is centred on those pins.
set clock_pin [lindex [[lindex [[$channel_master findMTerm clk] getMPins] 0] getGeometry] 0]
set clock_pin_y [expr {$partition_y + [ord::dbu_to_microns [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]}]
set first_strap [expr {$clock_pin_y - $strap_pitch / 4}]
set first_strap [expr {round(($first_strap - 1.7) / 3.4) * 3.4 + 1.7}]
set strap_offset [expr {fmod($first_strap - $core_y0, $strap_pitch / 2)}]

# standard cell grid and met5 straps over the whole strip
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# SRAM and partition supply pins on met4, joined by the straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [$sram_master getName] -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {met4 met5}
define_pdn_grid -name partition -voltage_domains CORE -macro -cells [$channel_master getName] -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partition -layers {met4 met5}
