# the trim stage's edits on the top after its route mend stage, sourced by flow/kit/eco.tcl as ECO_CLOCK_TCL
# (flow/zte/trim.mk), with the extracted parasitics of the mend stage's database loaded
# Sign-off of the mend stage's top failed two checks (runs/axi-reset.rst, section Sign-off after the route mend):
# - electrical: a clkbuf_1 whose output net holds only antenna diodes, at 2.76 ns of slew at ss. The timing repair
#   of the ECO stage split the diodes of lower_column[3] off behind a clkbuf_1, and the margins stage's repair put a
#   second clkbuf_1 behind that on the same kind of net (151 fF). Another such split drives five diodes.
# - clocks: port skew at ss. Three leaf clusters of axi_clk hang on one leaf net from the west bank gap to the north
#   band (1.18 ns of slew at their inputs), and one cluster of clk on a leaf net that runs from the north band down
#   the middle channel and along the middle row to x 3080 (1.07 ns). Their port registers arrive 0.84 to 0.88 ns
#   after their clock's mean.
source [file join [file dirname [info script]] clock_procs.tcl]

# dead branches: a buffer whose output net holds only diodes goes, with those diodes and that net, until none is left
proc trim_only_diodes {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![string match sky130_fd_sc_hd__diode_* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set trim_buffers 0
set trim_diodes 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "SIGNAL" && [trim_only_diodes $output]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    set diodes [lmap iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    puts "trim: [$inst getName] drives only [llength $diodes] diodes on [$output getName], removed from\
      [$input getName]"
    foreach diode $diodes {
      odb::dbInst_destroy $diode
      incr trim_diodes
    }
    dict unset ::dirty [$output getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set ::dirty [$input getName] 1
    incr trim_buffers
  }
}
puts "trim: $trim_buffers buffers and $trim_diodes diodes of dead branches removed"

# leaf clusters moved off the slow leaf nets
# An axi_clk cluster is fed from the output of a cluster of the same tree beside it (28 um at most), whose input
# slew at ss is 0.41 ns at most, so that only local nets are added; the leaf buffer left without loads goes, with
# its net. The clk cluster has no such neighbour: it moves to the sibling leaf net of its tree and stands beside
# that net's nearest cluster, 280 um west of its registers, so that the leaf net gains no branch and the cluster's
# own net carries the distance. Fed from the leaf net at the cluster's old place, the leaf's slew rose from 0.49 to
# 0.80 ns at ss and its other clusters' port registers came 0.54 ns after the clock's mean (runs/axi-reset.rst,
# section Trim stage). Each move is checked against the database that it was read from: a cluster not on the
# expected net or not over 0.9 ns of input slew at ss stops the stage.
# {cluster, expected leaf net, new net, cluster to stand beside or -}
set trim_moves {
  clkbuf_cluster_33 clknet_4_15__leaf_axi_clock_tap clknet_cluster_40 -
  clkbuf_cluster_34 clknet_4_15__leaf_axi_clock_tap clknet_cluster_41 -
  clkbuf_cluster_35 clknet_4_15__leaf_axi_clock_tap clknet_cluster_32 -
  clkbuf_cluster_17 clknet_2_1__leaf_clock_bank_regs clknet_2_0__leaf_clock_bank_regs clkbuf_cluster_7
}
foreach {name old_name new_name beside} $trim_moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "trim: $name is not in the database"
  }
  set iterm [$inst findITerm A]
  set old [$iterm getNet]
  if {[$old getName] ne $old_name} {
    error "trim: $name/A is on [$old getName], not on $old_name"
  }
  set new [$block findNet $new_name]
  if {$new eq "NULL" || [$new getSigType] ne "CLOCK"} {
    error "trim: $new_name is not a clock net of the database"
  }
  set pin [get_pins $name/A]
  set slew [get_property $pin slew_max_rise]
  if {$slew <= 0.9} {
    error [format "trim: %s/A has %.3f ns of slew at ss, not over 0.9" $name $slew]
  }
  set arrival [get_property $pin arrival_max_rise]
  $iterm disconnect
  $iterm connect $new
  dict set ::dirty $old_name 1
  dict set ::dirty $new_name 1
  puts [format "trim: %s from %s (%.3f ns of slew, arrival %.3f ns at ss) to %s" $name $old_name $slew $arrival \
    $new_name]
  if {$beside ne "-"} {
    set neighbour [$block findInst $beside]
    if {$neighbour eq "NULL" || [[$neighbour findITerm A] getNet] ne $new} {
      error "trim: $beside is not on $new_name"
    }
    $inst setLocation {*}[$neighbour getLocation]
    dict set ::changed $name 1
    puts "trim: $name placed beside $beside"
  }
}

# leaf buffers left without loads
foreach {name old_name new_name beside} $trim_moves {
  set old [$block findNet $old_name]
  if {$old eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads]} {
    continue
  }
  set driver [driver_of [lindex [$old getITerms] 0]]
  set input [[$driver findITerm A] getNet]
  puts "trim: [$driver getName] left without loads, removed from [$input getName]"
  dict unset ::dirty $old_name
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old
  dict set ::dirty [$input getName] 1
}

# a repeater on clk's slow leaf net
# With its cluster of port registers moved off, clk's leaf net from the north band down the middle channel and
# along the middle row still feeds three clusters, from x 1632 to 3080 um; routed again, it came to 1.67 ns of slew
# at ss against the limit of 1.5. A clkbuf_16 beside the westernmost cluster takes the two eastern ones, so that the
# leaf buffer drives only the run down the channel. Moving the leaf buffer itself to that cluster instead put the
# run on the net above it, whose route then gave 1.9 ns of slew and 0.97 ns of wire delay at the other leaf buffer
# that it feeds, and -1.33 ns of setup at ss (runs/axi-reset.rst, section Trim stage).
# {leaf net, cluster to stand beside, clusters moved to the repeater}
set trim_repeaters {
  clknet_2_1__leaf_clock_bank_regs clkbuf_cluster_16 {clkbuf_cluster_18 clkbuf_cluster_19}
}
set trim_repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trim_repeater_count 0
foreach {net_name beside loads} $trim_repeaters {
  set net [$block findNet $net_name]
  set neighbour [$block findInst $beside]
  if {$net eq "NULL" || $neighbour eq "NULL" || [[$neighbour findITerm A] getNet] ne $net} {
    error "trim: $beside is not on $net_name"
  }
  set name trim_repeater_[incr trim_repeater_count]
  set repeater [odb::dbInst_create $block $trim_repeater_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $output
  foreach load $loads {
    set inst [$block findInst $load]
    if {$inst eq "NULL" || [[$inst findITerm A] getNet] ne $net} {
      error "trim: $load is not on $net_name"
    }
    set iterm [$inst findITerm A]
    $iterm disconnect
    $iterm connect $output
  }
  $repeater setLocation {*}[$neighbour getLocation]
  $repeater setPlacementStatus PLACED
  dict set ::dirty $net_name 1
  dict set ::changed $name 1
  puts "trim: $name beside $beside on $net_name, driving $loads"
}

# Hold is mended in the stage's second ECO, on parasitics extracted after this one's route
# (flow/zte/trim_hold.tcl): timed here, each moved pin would have no wire.
