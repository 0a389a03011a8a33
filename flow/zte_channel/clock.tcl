# branch balance
# The tree builder balances each clock gate's tree on its own, and the trees ended 0.57 ns apart at ss, over the
# port registers' skew limit. A branch more than 0.08 ns before the latest gets one clkbuf_1 a round at its input.
set_propagated_clock [all_clocks]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set block [ord::get_db_block]
set delay_count 0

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
