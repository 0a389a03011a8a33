source [file join [file dirname [info script]] hooks.tcl]

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set tolerance 0.08
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partition's internal latency
source [file join [file dirname [info script]] clock_procs.tcl]
set internal_latency [partition_internal_latency $::env(SLOW_LIB_FILES)]

# tree root: the clock gate above, a given root, or the instance on a tap's net
proc tree_root {inst taps roots} {
  while {$inst ne "NULL"} {
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [list $inst CLK]
    }
    set input [clock_input $inst]
    if {[[$inst findITerm $input] getNet] in $taps || [$inst getName] in $roots} {
      return [list $inst $input]
    }
    set inst [driver_of [$inst findITerm $input]]
  }
  return {}
}

# one more delay cell at an instance's clock input
proc delay_input {inst_name input_name master} {
  set name ${inst_name}_delay_[llength [dict get [dict lappend ::clock_delays $inst_name $inst_name] $inst_name]]
  insert_delay_cell [[ord::get_db_block] findInst $inst_name] $input_name $master $name
}

# entry: instance, clock input, clocked pins, latency offset
proc entry_arrival {entry} {
  lassign $entry inst input pins offset
  return [expr {[mean_arrival $pins] + $offset}]
}

# Early entries take cells in rounds, each step being the entry's measured shift per cell, since a cell's delay
# depends on its load, its driver and where it is legalized.
proc align {entries target tolerance master} {
  set arrivals [dict map {name entry} $entries {entry_arrival $entry}]
  if {$target eq "latest"} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  set before $arrivals
  set added [dict map {name entry} $entries {expr 0}]
  set step [dict map {name entry} $entries {expr 0.2}]
  for {set round 0} {$round < 6} {incr round} {
    set inserted [dict create]
    dict for {name arrival} $arrivals {
      set lag [expr {$target - $arrival}]
      set cells [expr {round($lag / [dict get $step $name])}]
      if {$lag <= $tolerance || $cells < 1} {
        continue
      }
      lassign [dict get $entries $name] inst input
      for {set cell 0} {$cell < $cells} {incr cell} {
        delay_input $inst $input $master
      }
      dict set inserted $name $cells
      dict incr added $name $cells
    }
    if {![dict size $inserted]} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    set previous $arrivals
    set arrivals [dict map {name entry} $entries {entry_arrival $entry}]
    dict for {name cells} $inserted {
      set shift [expr {[dict get $arrivals $name] - [dict get $previous $name]}]
      dict set step $name [expr {max(0.02, $shift / $cells)}]
    }
  }
  set rows {}
  dict for {name entry} $entries {
    lappend rows [list $name [lindex $entry 0] [dict get $before $name] [dict get $arrivals $name] [dict get $added $name]]
  }
  return [list $target $rows]
}

proc report_rows {report title result} {
  lassign $result target rows
  puts $report [format "%s, target %.3f ns" $title $target]
  puts $report [format "%-40s %-40s %8s %8s %6s" entry driver before after cells]
  foreach row $rows {
    puts $report [format "%-40s %-40s %8.3f %8.3f %6d" {*}$row]
  }
  puts $report ""
}

set report [open [file join $::env(REPORTS_DIR) zte_clock_branches.rpt] w]
puts $report [format "partition internal clock latency at ss: %.3f ns" $internal_latency]
puts $report ""

# gate outputs
# The tree builder puts each gate beside its tree's first buffer, but at be211b3 it left zone 6's upper gate 424 um
# below it, with the registers of that gate split between the SRAM's two edges. The gate's sdlclkp_1 then drove the
# whole wire: 3.4 ns of slew at ss at the global route, a tree 2.1 ns later than the rest, and every other tree of
# the bank delayed by 11 to 14 cells to meet it (runs/axi-reset.rst, section Gate output). A gate whose output net
# reaches a load more than 50 um away gets a clkbuf_16 beside it, which drives that wire.
set gate_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set gate_buffers 0
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL"} {
    continue
  }
  set net [$gclk getNet]
  set box [$gclk getBBox]
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {$iterm ne $gclk} {
      set load_box [$iterm getBBox]
      set reach [expr {max($reach, [ord::dbu_to_microns [expr {abs([$load_box xCenter] - [$box xCenter]) + \
                                                                   abs([$load_box yCenter] - [$box yCenter])}]])}]
    }
  }
  if {$reach <= 50.0} {
    continue
  }
  set name clkbuf_gate_$gate_buffers
  set buffer [odb::dbInst_create $block $gate_buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $gclk disconnect
  $gclk connect $output
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr gate_buffers
  puts $report [format "gate output %s reaches %.1f um, %s beside the gate" [$inst getName] $reach $name]
}
puts $report "gate outputs: $gate_buffers buffered"
puts $report ""
global_connect
detailed_placement
estimate_parasitics -placement

# ungated registers beside the gates
# Balanced by delay cells alone, the ungated tree came out 0.3 ns late once routed, because routed wire is faster
# than estimated and cells are not. It is moved to the net feeding the nearest gate leaf, to see the same wire.
set bank_net [[[$block findInst clock_bank] findITerm X] getNet]
set ungated_roots {}
foreach pin [register_clock_pins clk] {
  set root [lindex [tree_root [driver_of [sta::sta_to_db_pin $pin]] [list $bank_net] {}] 0]
  if {$root eq ""} {
    error "[get_full_name $pin] is not below the bank's tap"
  }
  if {[$root findITerm GCLK] eq "NULL" && [$root getName] ni $ungated_roots} {
    lappend ungated_roots [$root getName]
  }
}
set gate_leaves {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm CLK] getNet] ni $gate_leaves} {
    lappend gate_leaves [[$inst findITerm CLK] getNet]
  }
}
foreach name $ungated_roots {
  set root [$block findInst $name]
  lassign [$root getLocation] root_x root_y
  set shortest 1e12
  foreach net $gate_leaves {
    set driver [driver_of [lindex [$net getITerms] 0]]
    lassign [$driver getLocation] x y
    if {abs($x - $root_x) + abs($y - $root_y) < $shortest} {
      set shortest [expr {abs($x - $root_x) + abs($y - $root_y)}]
      set parent [[$driver findITerm [clock_input $driver]] getNet]
    }
  }
  set input [$root findITerm [clock_input $root]]
  $input disconnect
  $input connect $parent
  puts $report "ungated tree $name moved to [$parent getName]"
}
estimate_parasitics -placement

# leaf clusters
# The tree builder clusters only nets of over 200 sinks, so sparse leaves here spread over up to 1.2 mm with 0.45 ns
# of slew at tt. Trees with a leaf over 0.15 ns at ss get their leaves split into 80 um squares of at most 16
# registers, each under a clkbuf_16.
set taps [lmap name {clock_bank axi_clock_tap} {[[$block findInst $name] findITerm X] getNet}]
set cluster_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set leaves [dict create]
set trees [dict create]
set crowded [dict create]
foreach clock {clk axi_clk} {
  foreach pin [register_clock_pins $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driver_of $iterm]
    set root [tree_root $driver $taps $ungated_roots]
    if {![llength $root]} {
      error "[get_full_name $pin] is not below a tap or a clock gate"
    }
    set tree [[lindex $root 0] getName]
    dict lappend leaves [$driver getName] $iterm
    dict set trees [$driver getName] $tree
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 0.15} {
      dict set crowded $tree 1
    }
  }
}
set clusters 0
set split 0
dict for {driver iterms} $leaves {
  if {![dict exists $crowded [dict get $trees $driver]]} {
    continue
  }
  set points {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend points [list $iterm [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  }
  set points [lsort -real -index 1 $points]
  set groups {}
  while {[llength $points]} {
    lassign [lindex $points 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach point $points {
      lassign $point iterm x y
      if {[llength $group] < 16 && $x - $seed_x <= 80.0 && abs($y - $seed_y) <= 40.0} {
        lappend group $point
      } else {
        lappend rest $point
      }
    }
    lappend groups $group
    set points $rest
  }
  incr split
  set leaf_net [[lindex $iterms 0] getNet]
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach point $group {
      set x [expr {$x + [lindex $point 1] / [llength $group]}]
      set y [expr {$y + [lindex $point 2] / [llength $group]}]
    }
    set inst [odb::dbInst_create $block $cluster_master clkbuf_cluster_$clusters]
    set net [odb::dbNet_create $block clknet_cluster_$clusters]
    $net setSigType CLOCK
    [$inst findITerm A] connect $leaf_net
    [$inst findITerm X] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr clusters
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts $report "leaf clusters: $split leaves of [dict size $crowded] trees split into $clusters clusters"
puts $report ""

# trees of the bank, to the latest
set inputs [dict create]
set members [dict create]
foreach pin [register_clock_pins clk] {
  lassign [tree_root [driver_of [sta::sta_to_db_pin $pin]] $taps $ungated_roots] inst input
  dict set inputs [$inst getName] $input
  dict lappend members [$inst getName] $pin
}
set groups [dict map {name clocked} $members {list $name [dict get $inputs $name] $clocked 0.0}]
report_rows $report "bank trees" [align $groups latest $tolerance $delay_master]

# early leaves, to their clock's mean
foreach clock {clk axi_clk} {
  set pins [register_clock_pins $clock]
  set members [dict create]
  foreach pin $pins {
    dict lappend members [[driver_of [sta::sta_to_db_pin $pin]] getName] $pin
  }
  set leaves [dict map {name clocked} $members {list $name [clock_input [$block findInst $name]] $clocked 0.0}]
  lassign [align $leaves [mean_arrival $pins] $tolerance $delay_master] target rows
  set delayed [llength [lsearch -all -index 4 -not -exact $rows 0]]
  set cells [tcl::mathop::+ {*}[lmap row $rows {lindex $row 4}]]
  puts $report [format "%s leaves: %d of %d delayed by %d cells to %.3f ns" $clock $delayed [llength $rows] $cells $target]
}
puts $report ""

# bank, AXI tree and partitions, to the latest, the AXI tree ZTE_AXI_CLOCK_LAG after it
set branches [dict create]
dict set branches bank [list clock_bank A [register_clock_pins clk] 0.0]
dict set branches axi [list axi_clock_root A [register_clock_pins axi_clk] [expr {-$::env(ZTE_AXI_CLOCK_LAG)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "zte_channel"} {
    set pin [get_pins [$inst getName]/clk]
    set driver [driver_of [sta::sta_to_db_pin $pin]]
    dict set branches [$inst getName] [list [$driver getName] A [list $pin] $internal_latency]
  }
}
report_rows $report "branches, the AXI tree less its lag" [align $branches latest $tolerance $delay_master]
close $report
global_connect
detailed_placement

# port budgets against the built tree
# The SDC is read again so that port budgets count from the built tree's mean arrival, then the skipped repair runs.
set ::clock_tree_built 1
source $::env(ZTE_SDC_FILE)
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# The stage stops on a clock pin over 1.0 ns of slew at placement parasitics, such as a gate left to drive a long
# wire, since the alignment above then delays every other tree to meet it. At be211b3, zone 6's upper gate read
# 1.513 ns here and 4.19 ns once routed; with its buffer the worst pin reads 0.780 ns (runs/axi-reset.rst, section
# Gate output).
clock_slew_stop 1.0
