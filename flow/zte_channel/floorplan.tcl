# core size
# The die is as high as the strip's middle rows, so that each instance fits between the bands. The width follows from
# the synthesized cell area at the starting utilization, with every flop counted as its scan twin, since the flops
# are swapped after the floorplan is made.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin_x [expr {6 * $site_width}]
set margin_y $row_height

set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^sky130_fd_sc_hd__df} [$master getName] sky130_fd_sc_hd__sdf scan_name]} {
    set master [$db findMaster $scan_name]
    if {$master eq "NULL"} {
      error "no scan flop $scan_name for [$inst getName]"
    }
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
}
if {$cell_area <= 0.0} {
  error "the synthesized netlist has no cells"
}

set die_height $::env(CHANNEL_DIE_HEIGHT)
set core_height [expr {$die_height - 2 * $margin_y}]
set core_width [expr {$cell_area / ($::env(CHANNEL_CORE_UTILIZATION) / 100.0) / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "channel floorplan: %.0f um2 of cells (%d flops as scan flops), die %.2f x %.2f um, core %s" \
  $cell_area $flops $die_width $die_height $::env(CORE_AREA)]
