foreach name {ZTE_ODB ZTE_SDC_FILE ZTE_RC_FILE ZTE_CORNER ZTE_LIBS ZTE_PARTITION_LIBS ZTE_CLOCKS ZTE_CLOCK_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "clock report: $name is not set"
  }
}
set parasitics placement
if {[info exists ::env(ZTE_PARASITICS)] && $::env(ZTE_PARASITICS) ne ""} {
  set parasitics $::env(ZTE_PARASITICS)
}

# views and database
foreach library [concat $::env(ZTE_LIBS) $::env(ZTE_PARTITION_LIBS)] {
  if {![file readable $library]} {
    error "clock report: cannot read the Liberty view $library"
  }
  read_liberty $library
}
read_db $::env(ZTE_ODB)
source $::env(ZTE_SDC_FILE)

# The estimate leaves out the nets of an ideal clock, so the clocks are propagated first.
set_propagated_clock [all_clocks]
source $::env(ZTE_RC_FILE)
estimate_parasitics -$parasitics

# clock tree paths of the partitions' views
# The abstract's clock pin carries the partition's own insertion delay as a min and a max clock tree path, the
# earliest and latest of its registers. Only scalar rise values are read, since every register takes the rising edge.
proc group_end {text open} {
  set depth 0
  set index $open
  while {[regexp -start $index -indices {[{}]} $text brace]} {
    set index [lindex $brace 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return $index
    }
    incr index
  }
  error "clock report: unbalanced braces after offset $open"
}

proc groups {text kind} {
  set pattern [format {(?:^|[\s;\}])%s\s*\(\s*"?([^")\s]*)"?\s*\)\s*\{} $kind]
  set found {}
  set index 0
  while {[regexp -start $index -indices $pattern $text whole name]} {
    set open [lindex $whole 1]
    set close [group_end $text $open]
    lappend found [string range $text {*}$name] [string range $text [expr {$open + 1}] [expr {$close - 1}]]
    set index [expr {$close + 1}]
  }
  return $found
}

proc clock_tree_paths {library} {
  set channel [open $library r]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
    error "clock report: $library does not give its times in ns"
  }
  set paths {}
  foreach {cell cell_text} [groups $text cell] {
    foreach {pin pin_text} [groups $cell_text pin] {
      if {![regexp {clock\s*:\s*true\s*;} $pin_text]} {
        continue
      }
      set latency {}
      foreach {unused timing} [groups $pin_text timing] {
        if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path"?\s*;} $timing -> kind]} {
          continue
        }
        if {![regexp {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-+0-9.eE]+)"\s*\)} $timing -> value]} {
          error "clock report: the ${kind}_clock_tree_path of $cell/$pin in $library has no scalar rise value"
        }
        dict set latency $kind $value
      }
      foreach kind {min max} {
        if {![dict exists $latency $kind]} {
          error "clock report: $cell/$pin in $library has no ${kind}_clock_tree_path, so its internal latency is unknown"
        }
      }
      dict set paths $cell $pin [list [dict get $latency min] [dict get $latency max]]
    }
    if {![dict exists $paths $cell]} {
      error "clock report: $cell in $library has no clock pin"
    }
  }
  if {![dict size $paths]} {
    error "clock report: $library holds no cell"
  }
  return $paths
}

set internal {}
foreach library $::env(ZTE_PARTITION_LIBS) {
  set internal [dict merge $internal [clock_tree_paths $library]]
}

# latency of one pin, midway between its early and late arrival
proc midway {pin edge offset} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0 - $offset}]
}

# the top's own registers
set top {}
foreach name $::env(ZTE_CLOCKS) {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    error "clock report: $::env(ZTE_SDC_FILE) defines no clock $name"
  }
  dict set top $name {}
  foreach edge {rise fall} {
    set offset [sta::time_sta_ui [$clock time $edge]]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        continue
      }
      dict lappend top $name [list [midway $pin $edge $offset] [get_full_name $pin]]
    }
  }
}

# each partition, its clock pin's arrival plus its own tree
set partitions {}
set block [ord::get_db_block]
dict for {cell pins} $internal {
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend instances [$inst getName]
    }
  }
  if {![llength $instances]} {
    error "clock report: the database holds no instance of the partition $cell"
  }
  foreach instance $instances {
    dict for {pin_name latency} $pins {
      set pin [get_pins $instance/$pin_name]
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {![llength $clocks]} {
        error "clock report: no clock reaches $instance/$pin_name"
      }
      foreach name $clocks {
        if {$name ni $::env(ZTE_CLOCKS)} {
          continue
        }
        set arrival [midway $pin rise [sta::time_sta_ui [[get_clocks $name] time rise]]]
        lassign $latency minimum maximum
        dict lappend partitions $name [list $instance $arrival $minimum $maximum]
      }
    }
  }
}

# report
set report [open $::env(ZTE_CLOCK_REPORT) a]
set libraries [lmap library [concat $::env(ZTE_LIBS) $::env(ZTE_PARTITION_LIBS)] {file tail $library}]
puts $report "corner $::env(ZTE_CORNER) ([join $libraries {, }]), $parasitics parasitics, [file tail $::env(ZTE_ODB)]"
puts $report [format "%-8s %-14s %5s %8s %8s %8s %8s %8s" clock registers count pin min mean max skew]
foreach name $::env(ZTE_CLOCKS) {
  set latencies [lsort -real -index 0 [dict get $top $name]]
  set rows {}
  if {[llength $latencies]} {
    set total 0.0
    foreach entry $latencies {
      set total [expr {$total + [lindex $entry 0]}]
    }
    set first [lindex $latencies 0]
    set last [lindex $latencies end]
    lappend rows [list top [llength $latencies] - [lindex $first 0] [expr {$total / [llength $latencies]}] \
      [lindex $last 0] [lindex $first 1] [lindex $last 1]]
  }
  if {[dict exists $partitions $name]} {
    foreach entry [dict get $partitions $name] {
      lassign $entry instance arrival minimum maximum
      lappend rows [list $instance - $arrival [expr {$arrival + $minimum}] \
        [expr {$arrival + ($minimum + $maximum) / 2.0}] [expr {$arrival + $maximum}] $instance $instance]
    }
  }
  if {![llength $rows]} {
    error "clock report: $name reaches no register"
  }
  set earliest [lindex [lsort -real -index 3 $rows] 0]
  set latest [lindex [lsort -real -index 5 $rows] end]
  foreach row $rows {
    lassign $row group count arrival minimum mean maximum
    if {$arrival ne "-"} {
      set arrival [format %.3f $arrival]
    }
    puts $report [format "%-8s %-14s %5s %8s %8.3f %8.3f %8.3f %8.3f" $name $group $count $arrival $minimum $mean \
      $maximum [expr {$maximum - $minimum}]]
  }
  if {[llength $rows] > 1} {
    set minimum [lindex $earliest 3]
    set maximum [lindex $latest 5]
    puts $report [format "%-8s %-14s %5s %8s %8.3f %8s %8.3f %8.3f" $name "both levels" - - $minimum - $maximum \
      [expr {$maximum - $minimum}]]
  }
  puts $report "$name earliest [lindex $earliest 6], latest [lindex $latest 7]"
}
puts $report ""
close $report
