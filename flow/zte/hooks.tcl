# tie cells
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so it keeps one site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# zone combine
# The combine is some 1,300 small gates (mostly nand2_1) between the partitions' results and its registers. At the
# flow's density they packed 1,356 pins into 50 by 50 um of the north band, which the detailed router could not
# clear. Its registers and their fan-in up to the next register, macro or port are padded instead, which spreads
# that one cluster while the rest of the top keeps the density that shortens its long nets. Four sites on either
# side make an average cell of 3.4 sites some three times as wide, and the combine then lies at a cell density
# of 0.30, as it did when every cell was placed at 0.30.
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
# The flow leaves scan_en free, so that repair buffers its fanout and times the shift paths as well. The sign-off
# modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
