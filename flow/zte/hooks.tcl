# tie cells
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so it keeps one site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# zone combine
# The combine's 1,300 small gates packed 1,356 pins into 50 by 50 um, which the detailed router could not clear.
# Its registers and their fan-in are padded by four sites a side, which spreads it to a cell density of 0.30.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set combine [get_cells u_combine.*]
set members [dict create]
foreach cell $combine {
  dict set members [get_full_name $cell] 1
}
set front $combine
while {[llength $front] > 0} {
  set inputs [get_pins -quiet -of_objects $front -filter "direction == input && is_clock == 0"]
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $inputs] -filter "direction == output"]
  set front {}
  foreach cell [get_cells -quiet -of_objects $drivers] {
    set name [get_full_name $cell]
    if {[dict exists $members $name] || [dict exists $registers $name]} {
      continue
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    dict set members $name 1
    lappend combine $cell
    lappend front $cell
  }
}
set_placement_padding -instances $combine -left 4 -right 4

# scan enable
# scan_en is left free so that repair buffers its fanout and times the shift paths.
unset_case_analysis [get_ports scan_en]
