# route mend: the last router violations of the margins stage, mended on its routed database
# Usage: make ... FLOW_VARIANT=mend run RUN_SCRIPT=flow/zte/route_mend.tcl MEND_SOURCE=6_1_fill.odb
#        MEND_REPORT=5_route_drc.rpt MEND_RADIUS=um MEND_END_ITER=n; writes 6_1_fill.odb and the router's report
#        5_route_drc.rpt in RESULTS_DIR and REPORTS_DIR, which may be MEND_SOURCE and MEND_REPORT themselves
# The last violations of the top's routes stand at the west bank gap's north mouth, where met1 to met3 are full
# and diodes of the long nets stand side by side (runs/strip-turned.rst, section North band hotspot). The rule of
# the global route gives every input of a long net a diode, and many of them are not needed once the net is
# routed. Within MEND_RADIUS of each violation, a diode is taken out where check_antennas finds its net within the
# limit without it; those nets and the nets of the violations lose their wires, and the router routes them again
# for at most MEND_END_ITER passes. The top's antenna rounds then mend the inputs that the new wires put over the
# limit, and the stage (flow/zte/mend.mk) mends again what they leave, up to its count of cycles, and stops on any
# router violation or input over the limit that is left.
set results $::env(RESULTS_DIR)
read_db $::env(MEND_SOURCE)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] resources.tcl]
set block [ord::get_db_block]
set radius [ord::microns_to_dbu $::env(MEND_RADIUS)]
set diode_master sky130_fd_sc_hd__diode_2

# violations of a router report: a list of {nets x0 y0 x1 y1 layer}, in um
proc mend_violations {report} {
  set found {}
  set channel [open $report r]
  set type ""
  set nets {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap {-> name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*$} $line \
                 -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        error "mend: a box before any violation type in $report: $line"
      }
      lappend found [list $nets $x0 $y0 $x1 $y1 $layer]
      set type ""
    } elseif {[string trim $line] ne ""} {
      error "mend: unparsed line in $report: $line"
    }
  }
  close $channel
  return $found
}

set found [mend_violations $::env(MEND_REPORT)]
puts "mend: [llength $found] router violations in [file tail $::env(MEND_REPORT)]"
if {[llength $found] > 0} {
  # nets of the violations, and the diodes around them
  set nets [dict create]
  set diodes [dict create]
  foreach violation $found {
    lassign $violation names x0 y0 x1 y1 layer
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "mend: net $name of the router's report is not in the database"
      }
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets $name $net
      }
    }
    set wx0 [expr {[ord::microns_to_dbu $x0] - $radius}]
    set wy0 [expr {[ord::microns_to_dbu $y0] - $radius}]
    set wx1 [expr {[ord::microns_to_dbu $x1] + $radius}]
    set wy1 [expr {[ord::microns_to_dbu $y1] + $radius}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $diode_master} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > $wx0 && [$box xMin] < $wx1 && [$box yMax] > $wy0 && [$box yMin] < $wy1} {
        dict set diodes [$inst getName] $inst
      }
    }
  }
  # a diode whose net keeps within the limit without it, on its present wires, is taken out
  set taken 0
  set kept 0
  dict for {name inst} $diodes {
    set iterm [$inst findITerm DIODE]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $iterm disconnect
    if {[check_antennas -net [$net getName]] == 0} {
      dict set nets [$net getName] $net
      odb::dbInst_destroy $inst
      incr taken
    } else {
      $iterm connect $net
      incr kept
    }
  }
  puts "mend: [dict size $diodes] diodes within $::env(MEND_RADIUS) um, $taken taken out, $kept kept"
  puts "mend: [dict size $nets] nets unrouted: [dict keys $nets]"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  detailed_route -output_drc $report -verbose 1 -droute_end_iter $::env(MEND_END_ITER)
  set left [mend_violations $report]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $results/6_1_fill.odb
  puts "mend: [llength $left] router violations left after at most $::env(MEND_END_ITER) passes"
} else {
  write_db $results/6_1_fill.odb
  set report [file normalize $::env(REPORTS_DIR)/5_route_drc.rpt]
  if {[file normalize $::env(MEND_REPORT)] ne $report} {
    file copy -force $::env(MEND_REPORT) $report
  }
}
# Inputs that the new wires put over the antenna limit are left to the antenna rounds that follow in the stage.
puts "mend: [check_antennas] nets over the antenna limit, left to the antenna rounds"
