# procedures of the top's clock trees, shared by the tree stage (clock.tcl) and the ECO's alignment (clock_eco.tcl)

# A partition's registers are reached at its clock pin's arrival plus the mean of its slow Liberty view's minimum
# and maximum clock tree path.
proc partition_internal_latency {libraries} {
  set latency {}
  foreach library $libraries {
    if {[file tail $library] ne "zte_channel_slow.lib"} {
      continue
    }
    set channel [open $library r]
    set text [read $channel]
    close $channel
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        error "no ${kind}_clock_tree_path in $library"
      }
      lappend latency $value
    }
  }
  if {[llength $latency] != 2} {
    error "the partition's slow view is not among $libraries"
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

# clock pins of a clock's registers, macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
      lappend pins $pin
    }
  }
  return $pins
}

# mean late arrival of clock pins, at the slowest corner loaded
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [$other getInst]
      }
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {A CLK} {
    if {[$inst findITerm $name] ne "NULL"} {
      return $name
    }
  }
  error "no clock input on [$inst getName]"
}

# One more delay cell, of the given name and master, between an instance's clock input and the net that fed it,
# placed on the instance.
proc insert_delay_cell {inst input_name master name} {
  set block [ord::get_db_block]
  set input [$inst findITerm $input_name]
  set net [$input getNet]
  set cell [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $input disconnect
  $input connect $output
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
}

# Stops with the pins of clock nets whose slew at the slowest corner loaded exceeds the limit (ns).
proc clock_slew_stop {limit} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        lappend misses [format "%s %.3f ns" [get_full_name $pin] $slew]
      }
    }
  }
  if {[llength $misses]} {
    error "clock pins over $limit ns of slew: [join $misses {, }]"
  }
  puts "clock slew: every clock pin at $limit ns or under"
}
