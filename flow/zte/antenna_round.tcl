# antenna rounds after the ECO's detailed route
# Usage: make ... FLOW_VARIANT=eco run RUN_SCRIPT=flow/zte/antenna_round.tcl ANTENNA_LIBS="..." ANTENNA_ROUNDS=3
#        [ANTENNA_END_ITER=n] on the stage's 6_1_fill.odb and 6_1_fill.sdc in RESULTS_DIR, which it writes again
# With ANTENNA_END_ITER, each round's route stops after that many passes, and the router violations that it
# leaves go on to the next stage; without it, the router runs its own 64 passes. At 4e41be2 the first round's
# route, without the limit, stood at 13 violations after 28 passes and at 4 from the 46th, and its 53rd pass had
# run for over 35 minutes when the run was stopped (runs/axi-reset.rst, section ECO stage of 4e41be2).
# The ECO's own edits reroute the ends of the nets that they touch, and the router leaves a few new inputs over
# the antenna limit there (3 of the ECO's trial on the working build, against 22 before the edits by kind). Each
# round mends the inputs that check_antennas finds as the ECO's edits do (flow/zte/antenna_procs.tcl), routes again
# and checks again, until none is left or the rounds run out. The database is written again only where a round
# ran, and the check of the last one is the stage's antenna report.
foreach library $::env(ANTENNA_LIBS) {
  read_liberty $library
}
set results $::env(RESULTS_DIR)
read_db $results/6_1_fill.odb
# The platform's estimate rescales the layer resistances in the database, so the original values are restored
# before writing.
set resistances [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  dict set resistances [$layer getName] [$layer getResistance]
}
read_sdc $results/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] resources.tcl]
source [file join [file dirname [info script]] antenna_procs.tcl]

set rounds $::env(ANTENNA_ROUNDS)
set round 0
while 1 {
  set report [file join $::env(REPORTS_DIR) eco_antennas_round$round.log]
  check_antennas -report_file $report
  set pins [antenna_violations $report]
  puts "antenna round $round: [dict size $pins] inputs over the limit"
  if {[dict size $pins] == 0 || $round == $rounds} {
    break
  }
  incr round
  remove_fillers
  global_route -start_incremental
  set before [antenna_cells]
  set kinds [antenna_mend $pins]
  lassign [antenna_legalize $before] inserted worst_move
  puts "antenna round $round: by kind $kinds; $inserted cells inserted, moved at most $worst_move um by legalization"
  global_route -end_incremental
  set route [list detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
  if {[info exists ::env(ANTENNA_END_ITER)]} {
    lappend route -droute_end_iter $::env(ANTENNA_END_ITER)
  }
  {*}$route
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
file copy -force $report [file join $::env(REPORTS_DIR) eco_antennas.log]
if {$round > 0} {
  dict for {name ohms} $resistances {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  write_db $results/6_1_fill.odb
}
puts "antenna rounds: $round run, [dict size $pins] inputs over the limit left"
