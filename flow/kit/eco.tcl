# Usage: make ... FLOW_VARIANT=eco run RUN_SCRIPT=flow/kit/eco.tcl ECO_SOURCE=6_final.odb ECO_SDC=6_final.sdc
#        ECO_DRC_REPORT=5_route_drc.rpt ECO_LIBS_SS="..." ECO_LIBS_TT="..." ECO_LIBS_FF="..." ECO_SPEF_DIR=folder
#        ECO_CLOCK_SLEW=ns ECO_CLOCK_BUFFERS="..." [ECO_ROUTE_TCL=file] [ECO_HOLD_MARGIN=ns ECO_HOLD_CELL=cell]
#        [ECO_HOLD_CORNERS="ff tt"] [ECO_CLOCK_TCL=file] [ECO_ANTENNA_ROUNDS=3]
#        [ECO_ROUTE_END_ITER=n ECO_ROUTE_RETRIES=n ECO_ROUTE_RETRY_ITER=n]
set results $::env(RESULTS_DIR)
set block_corners {ss tt ff}

define_corners {*}$block_corners
foreach corner $block_corners {
  foreach library $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_SOURCE)
# The platform's estimate rescales the layer resistances in the database, so the original values are restored
# before writing.
set resistances [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  dict set resistances [$layer getName] [$layer getResistance]
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
if {[info exists ::env(ECO_ROUTE_TCL)]} {
  source $::env(ECO_ROUTE_TCL)
}
set block [ord::get_db_block]

# parasitics of each corner, extracted from the routed database (flow/kit/extract.tcl)
foreach corner $block_corners {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# register and clock gate pins of a net over the clock slew bound at tt
proc clock_slew_misses {net bound} {
  set misses {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_slews -scenes tt -digits 4 $pin]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "eco: no slew read for [get_full_name $pin]: $text"
    }
    set worst [expr {max($worst, $rise, $fall)}]
    if {max($rise, $fall) > $bound} {
      lappend misses $pin
    }
  }
  if {[llength $misses] > 0} {
    puts [format "eco: %s, %d pins over %.3f ns at tt, worst %.3f ns" [$net getName] [llength $misses] $bound $worst]
  }
  return $misses
}

proc report_state {title} {
  puts "eco: $title"
  foreach corner {ss tt ff} {
    set scene [sta::find_scene $corner]
    puts [format "eco:   %s setup %.3f ns, hold %.3f ns" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  report_check_types -max_slew -max_capacitance -violators -scenes ss
}

report_state "as routed"

remove_fillers
global_route -start_incremental

# clock nets over the bound at tt
# A net over the bound gets a second buffer of the same cell beside its driver, which takes the half of the loads
# across the longer side of their extent. The bound is the sign-off limit itself, since a margin also split a leaf
# at 145 ps whose far half then came out at 241 ps.
set clock_bound $::env(ECO_CLOCK_SLEW)
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::env(ECO_CLOCK_BUFFERS)} {
    continue
  }
  if {[llength [clock_slew_misses $net $clock_bound]] > 0} {
    lappend split_nets $net
  }
}

set changed [dict create]
set dirty [dict create]
set count 0
foreach net $split_nets {
  set driver_inst NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_inst [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set order [lsort -integer -index $axis [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]]
  set half [lrange $order [expr {[llength $order] / 2}] end]
  set master [$driver_inst getMaster]
  set name eco_clock_[incr count]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$buffer findITerm X] connect $output
  foreach entry $half {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}[$driver_inst getLocation]
  $buffer setPlacementStatus PLACED
  dict set changed $name 1
  dict set dirty [$net getName] 1
  puts "eco: [$net getName] split, [llength $half] of [llength $loads] loads to $name"
}

# level's own clock rework
if {[info exists ::env(ECO_CLOCK_TCL)]} {
  source $::env(ECO_CLOCK_TCL)
}

# nets that the detailed router left with a violation
set channel [open $::env(ECO_DRC_REPORT) r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      if {[$block findNet $name] eq "NULL"} {
        error "eco: net $name of the router's report is not in the database"
      }
      dict set dirty $name 1
    }
  }
}
close $channel
puts "eco: [dict size $dirty] nets with a split or a router violation"

# the cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# slew and capacitance at ss
repair_design

# hold
# Each failing register or macro data pin gets its own delay cell beside it, so the driver's net keeps its route.
# repair_timing -hold buffers at the driver instead, which at the top sent long nets back to the router.
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_pins [dict create]
  set hold_iterms [dict create]
  set hold_corners [expr {[info exists ::env(ECO_HOLD_CORNERS)] ? $::env(ECO_HOLD_CORNERS) : {ff tt}}]
  foreach corner $hold_corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_HOLD_MARGIN)] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {[dict exists $hold_pins $name]} {
        set slack [expr {min($slack, [dict get $hold_pins $name])}]
      }
      dict set hold_pins $name $slack
      dict set hold_iterms $name [sta::sta_to_db_pin $pin]
    }
  }
  set count 0
  dict for {name slack} $hold_pins {
    set iterm [dict get $hold_iterms $name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || \
        !([[[$iterm getInst] getMaster] isBlock] || [[[$iterm getInst] getMaster] isSequential])} {
      error "eco: hold endpoint $name (slack $slack ns) is not a register's or a macro's data pin"
    }
    lassign [$iterm getAvgXY] found x y
    set buffer_name eco_hold_[incr count]
    set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $load -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts [format "eco: %s hold slack %.3f ns, delay cell %s" $name $slack $buffer_name]
  }
}

# new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
puts "eco: [dict size $changed] new or resized cells"

# legalize the changed cells only
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# unroute the changed nets
set rerouted [dict create]
dict for {name flag} $dirty {
  set net [$block findNet $name]
  dict set rerouted $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict for {name flag} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco: [dict size $rerouted] nets to route again"
global_route -end_incremental

# The router can stop on a pin that has lost its access points (DRT-1231), on a net that was not changed. That
# net loses its wires as well and the route runs again, up to five times.
proc eco_route_run {end_iter} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set route [list detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
    if {$end_iter ne ""} {
      lappend route -droute_end_iter $end_iter
    }
    if {![catch {tee -variable ::route_log $route} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $::route_log]
    if {$attempt == 5 || [llength $pins] == 0} {
      error "eco: detailed route stopped: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: $pin of the router's message is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: $pin has no access point, [$net getName] unrouted"
    }
  }
}

# signal nets named by the router's last report
proc eco_route_violations {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: net $name of the router's report is not in the database"
        }
        if {[$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets $name $net
        }
      }
    }
  }
  close $channel
  return $nets
}

# With ECO_ROUTE_END_ITER, the route stops after that many passes. Each of up to ECO_ROUTE_RETRIES further routes
# of ECO_ROUTE_RETRY_ITER passes starts from the nets that the last one left with a violation, their wires removed.
# Without it, the router runs its own 64 passes once.
proc eco_route {} {
  if {![info exists ::env(ECO_ROUTE_END_ITER)]} {
    eco_route_run ""
    return
  }
  eco_route_run $::env(ECO_ROUTE_END_ITER)
  for {set retry 1} {$retry <= $::env(ECO_ROUTE_RETRIES)} {incr retry} {
    set nets [eco_route_violations]
    if {[dict size $nets] == 0} {
      break
    }
    puts "eco: route retry $retry, [dict size $nets] nets with a violation unrouted: [dict keys $nets]"
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    eco_route_run $::env(ECO_ROUTE_RETRY_ITER)
  }
}
eco_route

# antenna rounds
# Routed cells are locked while the diodes are legalized, so no routed pin moves.
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  repair_antennas
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  eco_route
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

dict for {name ohms} $resistances {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
write_db $results/6_1_fill.odb
file copy -force $::env(ECO_SDC) $results/6_1_fill.sdc
