set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# the clock gate that a clock buffer hangs from, else NULL for the clock port
proc tree_root {inst} {
  while {$inst ne "NULL" && [$inst findITerm GCLK] eq "NULL" && [$inst findITerm A] ne "NULL"} {
    set inst [driver_of [$inst findITerm A]]
  }
  return $inst
}

# drivers of the nets that clock registers and no other buffer, by tree root
proc leaf_drivers {} {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set registers 0
    set branch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[is_register $inst]} {
        incr registers
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set branch 1
          }
        }
      }
    }
    if {$driver ne "NULL" && $registers > 0 && !$branch} {
      dict lappend leaves [tree_root $driver] $driver
    }
  }
  return $leaves
}

proc distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

# registers over the slew target
# Sink clustering leaves a few registers on the branch nets, where one clkbuf_16 drives up to 16 leaf buffers
# (0.23 ns at tt), and trees without clustering gave zone registers a leaf buffer 440 um away (0.157 ns). Each
# register over the target moves to the nearest leaf net of its own tree.
# The target of 0.17 ns at ss on placement parasitics reads about 0.125 ns at tt once extracted, which leaves a
# margin below the sign-off limit of 0.15 ns.
set clock_slew_target 0.17
estimate_parasitics -placement
set leaves [leaf_drivers]
set moved 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set driver [driver_of $clock_pin]
  set pin [sta::find_pin [$inst getName]/CLK]
  if {$driver eq "NULL" || [get_property $pin slew_max] <= $clock_slew_target} {
    continue
  }
  set root [tree_root $driver]
  if {![dict exists $leaves $root]} {
    continue
  }
  set candidates [dict get $leaves $root]
  set nearest NULL
  set best [expr {$driver in $candidates ? [distance $clock_pin $driver] : inf}]
  foreach leaf $candidates {
    if {$leaf ne $driver && [distance $clock_pin $leaf] < $best} {
      set nearest $leaf
      set best [distance $clock_pin $leaf]
    }
  }
  if {$nearest ne "NULL"} {
    set target_net [[$nearest findITerm X] getNet]
    puts [format "clock slew: %s at %.3f ns, from %s to %s" [$inst getName] [get_property $pin slew_max] \
      [$driver getName] [$nearest getName]]
    $clock_pin disconnect
    $clock_pin connect $target_net
    incr moved
  }
}
estimate_parasitics -placement
set worst 0.0
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $clock_slew_target} {
    incr over
  }
}
puts [format "clock slew: %d registers moved, worst %.3f ns at ss, %d over %.3f ns" $moved $worst $over \
  $clock_slew_target]

# branch balance
# The tree builder balances each clock gate's tree on its own, and the trees ended 0.57 ns apart at ss, over the
# port registers' skew limit. A branch more than 0.08 ns before the latest gets one clkbuf_1 a round at its input.
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set delay_count 0

# the clock gate above a register, else the leaf buffer that drives it, with the input that takes the delay
proc branch_of {register} {
  set leaf [driver_of [$register findITerm CLK]]
  set inst $leaf
  while {$inst ne "NULL"} {
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [list $inst CLK]
    }
    set inst [driver_of [$inst findITerm A]]
  }
  if {$leaf eq "NULL"} {
    error "no clock driver for [$register getName]"
  }
  return [list $leaf A]
}

proc branch_means {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set branch [branch_of $inst]
    set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_max_rise]
    dict lappend sums $branch $arrival
  }
  set means [dict create]
  dict for {branch arrivals} $sums {
    dict set means $branch [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set means [branch_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set early [dict filter $means script {branch mean} {expr {$mean < $latest - 0.08}}]
  puts [format "clock branches, round %d: %d branches, %.3f to %.3f ns, %d early" $round [dict size $means] \
    $earliest $latest [dict size $early]]
  if {$latest - $earliest <= 0.16} {
    break
  }
  dict for {branch mean} $early {
    lassign $branch inst input_name
    set input [$inst findITerm $input_name]
    set name clock_delay_[incr delay_count]
    set delay [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    [$delay findITerm X] connect $output
    $input disconnect
    $input connect $output
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
  }
}
detailed_placement

# port budgets against the built tree
# The SDC is read again so that the budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(CHANNEL_SDC)

# scan enable, free in the flow as in every stage before
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
