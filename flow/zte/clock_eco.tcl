# Usage: sourced by flow/kit/eco.tcl (ECO_CLOCK_TCL) on the routed top, with the extracted parasitics loaded
# trees against the routed wires
# The tree stage balances the leaves, the bank's trees, the AXI tree and the partitions with placement parasitics,
# mostly by chains of clkbuf_1 at each root. Routed, the release build's trees came apart: at ss the leaves of the
# ungated tree spread from 5.94 to 6.52 ns, port registers among the latest, and the clk registers were clocked up
# to 1.2 ns after the axi_clk registers that launch into them, which missed hold. Here every leaf and then every
# tree is measured at ss against the extracted parasitics and moved by clkbuf_1 cells on its root: an early one
# gains cells, a late one loses cells of its chain. A leaf that is late with no chain stays, so the leaves of a
# clock are aligned to its mean or to 0.25 ns before the latest such leaf, whichever is later; the trees are then
# aligned to the mean of the clk registers. The cells stand on their root, so only short nets are new, and their
# delay is read with no wire.
set clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set clock_tolerance 0.08
set clock_scene [sta::find_scene ss]

# the partition's internal latency at ss, the mean of its view's minimum and maximum clock tree path
set internal_latency {}
foreach library $::env(ECO_LIBS_SS) {
  if {[file tail $library] ne "zte_channel_slow.lib"} {
    continue
  }
  set channel [open $library r]
  set text [read $channel]
  close $channel
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "clock eco: no ${kind}_clock_tree_path in $library"
    }
    lappend internal_latency $value
  }
}
if {[llength $internal_latency] != 2} {
  error "clock eco: the partition's slow view is not among ECO_LIBS_SS"
}
set internal_latency [expr {([lindex $internal_latency 0] + [lindex $internal_latency 1]) / 2.0}]

proc clock_eco_driver {iterm} {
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

proc clock_eco_input {inst} {
  foreach name {A CLK} {
    if {[$inst findITerm $name] ne "NULL"} {
      return $name
    }
  }
  error "clock eco: no clock input on [$inst getName]"
}

# late arrival of a clock pin, at ss as the slowest corner
proc clock_eco_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The root of a register's tree: the clock gate above it, or a named root.
proc clock_eco_root {inst roots} {
  while {$inst ne "NULL"} {
    if {[$inst findITerm GCLK] ne "NULL" || [$inst getName] in $roots} {
      return $inst
    }
    set inst [clock_eco_driver [$inst findITerm [clock_eco_input $inst]]]
  }
  return NULL
}

# entries: root instance, its clock input, the clock pins whose mean arrival counts and an offset to that mean
set block [ord::get_db_block]
set named_roots {axi_clock_root}
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_* [$inst getName]]} {
    lappend named_roots [$inst getName]
  }
}
set clock_entries [dict create]
set clk_pins {}
foreach clock {clk axi_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set root [clock_eco_root [clock_eco_driver [sta::sta_to_db_pin $pin]] $named_roots]
    if {$root eq "NULL"} {
      error "clock eco: [get_full_name $pin] is below no clock gate and no root of $named_roots"
    }
    set name [expr {$clock eq "axi_clk" ? "axi_clock_root" : [$root getName]}]
    if {$clock eq "axi_clk"} {
      set root [$block findInst axi_clock_root]
    }
    if {![dict exists $clock_entries $name]} {
      dict set clock_entries $name [list $root [clock_eco_input $root] {} 0.0]
    }
    dict set clock_entries $name [lreplace [dict get $clock_entries $name] 2 2 \
      [concat [lindex [dict get $clock_entries $name] 2] [list $pin]]]
    if {$clock eq "clk"} {
      lappend clk_pins $pin
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "zte_channel"} {
    set driver [clock_eco_driver [$inst findITerm clk]]
    dict set clock_entries [$inst getName] [list $driver A [list [get_pins [$inst getName]/clk]] $internal_latency]
  }
}

proc clock_eco_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_eco_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_eco_entry_arrival {entry} {
  lassign $entry root input pins offset
  return [expr {[clock_eco_mean $pins] + $offset}]
}

# the delay cell of a root's chain that drives a pin of the chain, or NULL
proc clock_eco_chain_driver {root iterm} {
  set driver [clock_eco_driver $iterm]
  if {$driver eq "NULL" || [$driver getMaster] ne $::clock_master} {
    return NULL
  }
  foreach prefix [list [$root getName]_delay_ [$root getName]_eco_delay_] {
    set rest [string range [$driver getName] [string length $prefix] end]
    if {[string equal -length [string length $prefix] $prefix [$driver getName]] && [string is digit -strict $rest]} {
      return $driver
    }
  }
  return NULL
}

# one cell less in a root's chain
proc clock_eco_remove {root input} {
  set cell [clock_eco_chain_driver $root [$root findITerm $input]]
  if {$cell eq "NULL"} {
    return 0
  }
  set feed [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  set pin [$root findITerm $input]
  $pin disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $pin connect $feed
  return 1
}

# one cell more in a root's chain, on the root
proc clock_eco_insert {root input} {
  set block [ord::get_db_block]
  set pin [$root findITerm $input]
  set feed [$pin getNet]
  set name [$root getName]_eco_delay_[incr ::clock_eco_count]
  set cell [odb::dbInst_create $block $::clock_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect $output
  $pin disconnect
  $pin connect $output
  $cell setLocation {*}[$root getLocation]
  $cell setPlacementStatus PLACED
}

set clock_eco_count 0

# Each item of a set is moved in rounds toward the target; an item's step is its measured shift per cell.
# items: name -> {root input pins offset}; returns name -> {before after cells}
proc clock_eco_align {items target} {
  set arrivals [dict map {name item} $items {clock_eco_entry_arrival $item}]
  set before $arrivals
  set moved [dict map {name item} $items {expr 0}]
  set steps [dict map {name item} $items {expr 0.2}]
  for {set round 0} {$round < 4} {incr round} {
    set changes [dict create]
    dict for {name arrival} $arrivals {
      lassign [dict get $items $name] root input
      set error [expr {$arrival - $target}]
      set cells [expr {round(abs($error) / [dict get $steps $name])}]
      if {abs($error) <= $::clock_tolerance || $cells < 1} {
        continue
      }
      set done 0
      for {set cell 0} {$cell < $cells} {incr cell} {
        if {$error > 0} {
          incr done -[clock_eco_remove $root $input]
        } else {
          clock_eco_insert $root $input
          incr done
        }
      }
      if {$done != 0} {
        dict set changes $name $done
        dict incr moved $name $done
      }
    }
    if {![dict size $changes]} {
      break
    }
    set previous $arrivals
    set arrivals [dict map {name item} $items {clock_eco_entry_arrival $item}]
    dict for {name cells} $changes {
      set shift [expr {[dict get $arrivals $name] - [dict get $previous $name]}]
      dict set steps $name [expr {max(0.05, $shift / $cells)}]
    }
  }
  return [dict map {name item} $items {list [dict get $before $name] [dict get $arrivals $name] [dict get $moved $name]}]
}

# leaves: every driver of a register's clock pin other than a clock gate or a tree's root
set entry_roots [dict values [dict map {name entry} $clock_entries {[lindex $entry 0] getName}]]
set touched [dict create]
foreach clock {clk axi_clk} {
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set driver [clock_eco_driver [sta::sta_to_db_pin $pin]]
    if {[$driver findITerm GCLK] ne "NULL" || [$driver getName] in $entry_roots} {
      continue
    }
    if {![dict exists $leaves [$driver getName]]} {
      dict set leaves [$driver getName] [list $driver [clock_eco_input $driver] {} 0.0]
    }
    dict set leaves [$driver getName] [lreplace [dict get $leaves [$driver getName]] 2 2 \
      [concat [lindex [dict get $leaves [$driver getName]] 2] [list $pin]]]
  }
  set mean [clock_eco_mean [concat {*}[lmap item [dict values $leaves] {lindex $item 2}]]]
  set fixed {}
  dict for {name item} $leaves {
    lassign $item root input pins
    if {[clock_eco_chain_driver $root [$root findITerm $input]] eq "NULL"} {
      lappend fixed [clock_eco_mean $pins]
    }
  }
  set target [expr {[llength $fixed] ? max($mean, [tcl::mathfunc::max {*}$fixed] - 0.25) : $mean}]
  set result [clock_eco_align $leaves $target]
  set count 0
  dict for {name row} $result {
    if {[lindex $row 2] != 0} {
      dict set touched $name [lrange [dict get $leaves $name] 0 1]
      incr count
    }
  }
  set spread_before [expr {[tcl::mathfunc::max {*}[lmap row [dict values $result] {lindex $row 0}]] - \
    [tcl::mathfunc::min {*}[lmap row [dict values $result] {lindex $row 0}]]}]
  set spread_after [expr {[tcl::mathfunc::max {*}[lmap row [dict values $result] {lindex $row 1}]] - \
    [tcl::mathfunc::min {*}[lmap row [dict values $result] {lindex $row 1}]]}]
  puts [format "clock eco: %s leaves, %d of %d moved to %.3f ns (mean %.3f ns), spread %.3f ns before and %.3f after" \
    $clock $count [dict size $leaves] $target $mean $spread_before $spread_after]
}

# trees and partitions, to the mean of the clk registers
set target [clock_eco_mean $clk_pins]
set result [clock_eco_align $clock_entries $target]
puts [format "clock eco: trees to the clk registers' mean at ss, %.3f ns; after, %.3f ns" $target \
  [clock_eco_mean $clk_pins]]
puts [format "clock eco: %-50s %8s %8s %6s" tree before after cells]
dict for {name row} $result {
  puts [format "clock eco: %-50s %8.3f %8.3f %6d" $name {*}$row]
  if {[lindex $row 2] != 0} {
    dict set touched $name [lrange [dict get $clock_entries $name] 0 1]
  }
}

# The new cells are changed, and every net of a changed chain is routed again.
foreach chain [dict values $touched] {
  lassign $chain root input
  set pin [$root findITerm $input]
  while 1 {
    dict set dirty [[$pin getNet] getName] 1
    set cell [clock_eco_chain_driver $root $pin]
    if {$cell eq "NULL"} {
      break
    }
    if {[string first _eco_delay_ [$cell getName]] >= 0} {
      dict set changed [$cell getName] 1
    }
    set pin [$cell findITerm A]
  }
}
set dirty [dict filter $dirty script {name flag} {expr {[$block findNet $name] ne "NULL"}}]
