# one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set results $::env(RESULTS_DIR)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $results/$::env(ABSTRACT_SOURCE).odb

# The views count from the built tree, with no driving cell on clk.
set ::channel_views 1
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC)

# parasitics
# The SPEF is read back after extraction. Timed straight after extract_parasitics, the view lost the wires'
# resistance, and its clock tree path at ss was 2.56 ns against 3.15 ns.
if {$::env(ABSTRACT_SOURCE) eq "6_final"} {
  dict for {layer ohms} $::env(ABSTRACT_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set rules [dict get {slow max typical nom fast min} $corner]
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $results/zte_channel_$corner.spef
  read_spef $results/zte_channel_$corner.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name zte_channel_$corner $results/zte_channel_$corner.lib
write_abstract_lef -bloat_occupied_layers $results/zte_channel.lef

# antenna areas of the pins
# OpenROAD writes the abstract without antenna values, so each input takes the gate area that it drives inside and
# each output its driver's diffusion area, from the cell LEF.
set gate_area {}
set diff_area {}
set channel [open $::env(SC_LEF) r]
foreach line [split [read $channel] \n] {
  if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
    continue
  }
  if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
    dict set gate_area $master/$pin $area
  }
  if {[regexp {ANTENNADIFFAREA\s+([0-9.]+)} $line -> area]} {
    dict set diff_area $master/$pin $area
  }
}
close $channel

set antenna {}
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {[$term getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set area 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[$term getIoType] eq "INPUT" && [$iterm isInputSignal] && [dict exists $gate_area $key]} {
      set area [expr {$area + [dict get $gate_area $key]}]
    } elseif {[$term getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && [dict exists $diff_area $key]} {
      set area [expr {$area + [dict get $diff_area $key]}]
    }
  }
  if {$area > 0.0} {
    dict set antenna [$term getName] [format "%s %.6f ;" \
      [expr {[$term getIoType] eq "INPUT" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}] $area]
  }
}

set channel [open $results/zte_channel.lef r]
set lines {}
foreach line [split [read $channel] \n] {
  lappend lines $line
  if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^(\s+)DIRECTION\s} $line -> indent] && [dict exists $antenna $pin]} {
    lappend lines "$indent[dict get $antenna $pin]"
  }
}
close $channel
set channel [open $results/zte_channel.lef w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "antenna areas on [dict size $antenna] pins"
