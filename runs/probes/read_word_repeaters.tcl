# Read probe, not part of the flow: for each zone's upper read word, the height of every register and of the
# repeaters that the placer's timing-driven repair put on its output net (cells named place*).
# Usage: ODB=<database> ZONES="0 1 2 4 5 6" openroad -exit -no_splash -threads 1 runs/probes/read_word_repeaters.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
foreach zone $::env(ZONES) {
  set prefix "zone\\\[$zone\\\].u_zone_read.upper_word\\\["
  set rows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0} {
      continue
    }
    regexp {upper_word\\\[(\d+)\\\]} $name -> bit
    set register_y [expr {round([lindex [$inst getLocation] 1] / 1000.0)}]
    set repeater_ys {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[string match place* [[$iterm getInst] getName]]} {
        lappend repeater_ys [expr {round([lindex [[$iterm getInst] getLocation] 1] / 1000.0)}]
      }
    }
    lappend rows [list $bit $register_y [lsort -integer $repeater_ys]]
  }
  if {[llength $rows] != 32} {
    error "zone $zone: [llength $rows] upper read registers found, 32 expected"
  }
  # A register counts as low below 300 um, the middle of the SRAM row.
  set low 0
  set low_repeaters 0
  set low_with_low_repeaters 0
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row bit register_y repeater_ys
    set all_low [expr {[llength $repeater_ys] > 0}]
    foreach y $repeater_ys {
      if {$y >= 300} {
        set all_low 0
      }
    }
    incr low_repeaters $all_low
    if {$register_y < 300} {
      incr low
      incr low_with_low_repeaters $all_low
    }
    puts "zone $zone bit $bit: register at y $register_y um, repeaters at y $repeater_ys um"
  }
  puts "zone $zone: $low of 32 registers low, $low_repeaters with every repeater low, $low_with_low_repeaters of the low\
    registers with every repeater low"
}
