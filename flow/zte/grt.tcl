set flow_dir [file dirname [info script]]

proc flow_setting {file name} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export $name\\s*=\\s*(\\S+)\\s*$" $text -> value]} {
    error "$name is not set in $file"
  }
  return $value
}

# views and constraints
# The stage runs outside the flow's scripts, so it reads both corners' Liberty and the tree's constraints itself.
set channel_views $::env(ZTE_CHANNEL)
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(KIT_[string toupper $corner]_LIB)
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_liberty -corner $corner [file join $channel_views zte_channel_$corner.lib]
}
read_db $::env(ZTE_CTS_ODB)
read_sdc [file rootname $::env(ZTE_CTS_ODB)].sdc
source [file join $::env(FLOW_HOME) platforms sky130hd setRC.tcl]
set_propagated_clock [all_clocks]
set excluded [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_dont_use $excluded
source [file join $flow_dir hooks.tcl]
source [file join $flow_dir setup.tcl]

# The zone combine keeps the spacing that the placement gave it, and the repeaters and diodes of this stage may
# use its gaps. With the padding kept, the route ended two cells over capacity in the north band, with two guides
# over an SRAM.
set_placement_padding -instances $combine -left 0 -right 0

source [file join $flow_dir resources.tcl]

# clock non-default rules
# The router drops the rule of one congested clock net at a time and reruns all its congestion iterations for each,
# which took over an hour here, so the tree's nets take the default rule from the start.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# placement repeaters
# The placement's repeaters were chosen against estimated wires, and most are buf_2 and buf_4. Such an input (0.16
# to 0.25 um2 of gate) behind more than 300 to 450 um of met3 breaks the antenna rule, and diodes could not mend
# some 600 of them. They are taken out, except at the ports and in the clock tree, and the nets are buffered again
# before the route.
set repeaters {}
foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__buf_*"] {
  set kept 0
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {[get_property $pin is_clock] || ($net ne "" && [llength [get_ports -quiet -of_objects $net]] > 0)} {
      set kept 1
    }
  }
  if {!$kept} {
    lappend repeaters $cell
  }
}
if {[llength $repeaters] > 0} {
  remove_buffers {*}$repeaters
}

# repeater plan
# The zone broadcast, the results and the AXI bus run 1 to 4 mm on met3 to met5. Their repeaters are buf_8, whose
# input gate of 0.74 um2 takes some 1.5 mm of met3 within the antenna rule. Left free to choose, the repair took
# buf_16 for three in four, which doubled the area of the top's own cells. At ss a buf_8 driving 1 mm of met3
# (0.215 pF) takes 0.58 ns and gives 0.53 ns of slew. At 0.5 mm the delay is 0.80 ns a mm, and at 2 mm it is
# 0.47 ns a mm, but the slew of 1.04 ns passes the 0.9 ns that the slew margin aims at. The resistance of met3 to
# met5 adds under 20 ps a mm. Longer wires are therefore broken at 1 mm.
# test_mode is held by case analysis, which hides its net from repair, and its port drives the reset bypass
# across the strip.
set slew_margin [flow_setting [file join $flow_dir config.mk] SLEW_MARGIN]
set cap_margin [flow_setting [file join $flow_dir config.mk] CAP_MARGIN]
set other_buffers {}
foreach cell [get_lib_cells -filter "is_buffer"] {
  if {[get_name $cell] ne "sky130_fd_sc_hd__buf_8"} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 1000 -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint -verbose
set_case_analysis 0 [get_ports test_mode]

# The repeaters of nets that leave neighbouring read registers land side by side, and 79 of them filled one 50 um
# square of the north band to a cell density of 0.96. Two sites on either side spread them.
set_placement_padding -masters sky130_fd_sc_hd__buf_8 -left 2 -right 2
detailed_placement

# SRAM interiors
# The SRAM's met4 obstructions cover 97.8% of it in 143 rectangles, and the router counted tracks in the gaps. It
# sent north-south nets over the macro and down to met4 inside its top edge, where the detailed router found no
# way out and shorted one to the macro's supply ring. Every routing cell that lies wholly inside an SRAM, less the
# depth of its pins from the edge, is blocked on met1 to met4 for the global route only, so that the guides reach
# the pins from outside and cross the macro on met5. The rows along the long edges are closed on met5 as well: the
# nets repaired one at a time still dropped through them from met5 into the crowded middle channel.
set gcell_size [ord::microns_to_dbu $gcell]
set interiors {}
foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set depth 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set reach [expr {min([$pin xMax] - [$box xMin], [$box xMax] - [$pin xMin], \
      [$pin yMax] - [$box yMin], [$box yMax] - [$pin yMin])}]
    set depth [expr {max($depth, $reach)}]
  }
  set x0 [expr {int(ceil(double([$box xMin] + $depth) / $gcell_size)) * $gcell_size}]
  set y0 [expr {int(ceil(double([$box yMin] + $depth) / $gcell_size)) * $gcell_size}]
  set x1 [expr {int(floor(double([$box xMax] - $depth) / $gcell_size)) * $gcell_size}]
  set y1 [expr {int(floor(double([$box yMax] - $depth) / $gcell_size)) * $gcell_size}]
  lappend interiors [list $x0 $y0 $x1 $y1]
}
set lower_layers {}
foreach layer {met1 met2 met3 met4} {
  lappend lower_layers [[$db getTech] findLayer $layer]
}
set obstructions {}
set met5 [[$db getTech] findLayer met5]
foreach interior $interiors {
  foreach layer $lower_layers {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$interior]
  }
  lassign $interior x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create $block $met5 $x0 $y0 $x1 [expr {$y0 + $gcell_size}]]
  lappend obstructions [odb::dbObstruction_create $block $met5 $x0 [expr {$y1 - $gcell_size}] $x1 $y1]
}

# macros seen as plain obstructions
# The global router blocks every layer up to the top of the routing range above a macro whose obstructions reach
# the layer below it, so with met5 as the top layer it would route nothing over the partitions and the SRAMs. The
# route therefore runs with the macros' class set to CORE, which leaves their obstructions and pins exactly as
# drawn, and the class is set back to BLOCK once the routing grid is built. The route takes the router's default
# of 50 congestion iterations, since 10 left 32 routing cells over.
proc route_over_macros {} {
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "BLOCK"} {
        lappend macros $master
        $master setType CORE
      }
    }
  }
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file [file join $::env(REPORTS_DIR) congestion.rpt]
  foreach master $macros {
    $master setType BLOCK
  }
}
route_over_macros
set grid_x [[$block getGCellGrid] getGridX]
if {[lindex $grid_x 1] - [lindex $grid_x 0] != $gcell_size} {
  error "the routing cells are not the $gcell um that the SRAM blockages assume"
}

# Each change of cells is legalized, and the nets that it moved are routed again.
proc legalize {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
}

# repeaters
# The wires are repaired again against the global route, with the same repeaters and margins.
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 1000 -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint -verbose
set_case_analysis 0 [get_ports test_mode]
unset_dont_use $other_buffers
set_dont_use $excluded
legalize

# timing
set setup_margin [flow_setting [file join $flow_dir route.mk] SETUP_SLACK_MARGIN]
set hold_margin [flow_setting [file join $flow_dir route.mk] HOLD_SLACK_MARGIN]
estimate_parasitics -global_routing
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -match_cell_footprint -verbose
legalize

# antennas
# The long nets end at SRAM inputs (0.06 um2 of gate), partition inputs (0.16 um2) and small cells. On every metal
# one diode lifts the allowed ratio of side area to gate area from 400 to 2,774, or 1,940 with the margin of 30%
# that leaves room for the detailed router's own wires, and each further diode adds only 174: behind 600 um of
# met5 a nand2_1 input needs 17. A pin beyond one diode's reach therefore gets a buf_8 in front of it, whose input
# gate of 0.74 um2 takes three times the wire of a buf_4. Diodes and jumpers mend the rest.

# input pins, other than those of buf_8 and larger, whose ratio on some layer passes both a share of the allowed
# ratio and a least value, from a report of check_antennas
proc antenna_pins {report share least} {
  set pins {}
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)} $line -> pin master]} {
      set current [expr {[regexp {__buf_(8|12|16)$} $master] ? "" : $pin}]
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    } elseif {[regexp {Required ratio:\s+([0-9.]+) \((Side|Gate) area\)} $line -> required] && $required > 0 \
      && $ratio > $share * $required && $ratio > $least && $current ne "" && $current ni $pins} {
      lappend pins $current
    }
  }
  close $channel
  return $pins
}

# The new buffers' wires are estimated from the placement until they are routed, which spares a route for each.
proc buffer_pins {pins} {
  set master [lindex [get_lib_cells */sky130_fd_sc_hd__buf_8] 0]
  estimate_parasitics -placement
  global_route -start_incremental
  foreach name $pins {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $master -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name antenna_buffer -net_name antenna_net
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
}

set report [file join $::env(REPORTS_DIR) zte_grt_antennas.rpt]
check_antennas -verbose -report_file $report
buffer_pins [antenna_pins $report 0.7 1940]
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
legalize

# Each round of repair moves a few routes onto other layers, where some pins break the rule again, so the rounds
# go on until none is left, up to eight. The diodes load their nets and the buffers move cells, so every round
# starts with a repair against the slew, capacitance and slack margins.
for {set round 0} {1} {incr round} {
  estimate_parasitics -global_routing
  repair_design -max_wire_length 1000 -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -match_cell_footprint
  legalize
  check_antennas -report_file $report
  set pins [antenna_pins $report 1.0 0]
  if {[llength $pins] == 0 || $round == 8} {
    break
  }
  buffer_pins $pins
  repair_antennas -iterations 2 -ratio_margin 30 -allow_congestion
  legalize
}

# diodes at the inputs of long nets
# The global route left no antenna violation at a margin of 30%, yet the detailed router's own wires broke the rule
# on 281 nets of the release build's top, 314 of their 330 pins without a diode. A repair at a margin of 75% on
# that build's global route gave diodes to only 15 of those nets: the global route does not foresee which inputs the
# detailed router reaches by a long stub on one layer. As in the heuristic diode insertion of other flows, every
# input of a signal net whose pins span more than 100 um therefore gets a diode of its own beside it; one diode
# lifts the allowed ratio from 400 to 2,774, which would have covered 234 of the 281 nets.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_span [ord::microns_to_dbu 100]
set long_net_diodes 0
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $diode_master} {
      lappend sinks [list $iterm $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend xs [[$bpin getBBox] xCenter]
      lappend ys [[$bpin getBBox] yCenter]
    }
  }
  if {[llength $xs] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $diode_span} {
    continue
  }
  foreach sink $sinks {
    lassign $sink iterm x y
    set diode [odb::dbInst_create $block $diode_master long_net_diode_$long_net_diodes]
    [$diode findITerm DIODE] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr long_net_diodes
  }
}
global_connect
detailed_placement
global_route -end_incremental -allow_congestion
puts "diodes at the inputs of long nets: $long_net_diodes"
check_antennas -report_file $report

source [file join $flow_dir congestion.tcl]
check_placement -verbose

# guides over the SRAMs
set crossings 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ni $lower_layers} {
      continue
    }
    set box [$guide getBox]
    foreach interior $interiors {
      lassign $interior x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr crossings
      }
    }
  }
}
puts "guides on met1 to met4 over an SRAM interior: $crossings"
if {$crossings > 0} {
  error "$crossings guides cross an SRAM below met5"
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# estimated timing and electrical checks
estimate_parasitics -global_routing
set summary [open [file join $::env(REPORTS_DIR) zte_grt_summary.rpt] w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-5s worst setup slack %7.3f ns, tns %9.3f ns, worst hold slack %7.3f ns, tns %9.3f ns" \
    $corner [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
puts $summary [format "%d slew, %d capacitance and %d fanout violations at the limits" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > [file join $::env(REPORTS_DIR) zte_grt_setup_slow.rpt]
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > [file join $::env(REPORTS_DIR) zte_grt_hold_fast.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $::env(REPORTS_DIR) zte_grt_electrical.rpt]
write_guides [file join $::env(RESULTS_DIR) route.guide]
write_db $::env(ZTE_GRT_ODB)
