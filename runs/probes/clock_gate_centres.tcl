# Read probe, not part of the flow: each clock gate's location and the centre of the box around the loads of its
# output net (cell centres), to compare a placed database with the tree stage's.
# Usage: ODB=<database> openroad -exit -no_splash -threads 1 runs/probes/clock_gate_centres.tcl
read_db $::env(ODB)
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  lassign [$inst getLocation] x y
  puts [format "%-50s at (%5.0f, %4.0f) um, %2d loads, centre (%5.0f, %4.0f) um, loads at y %4.0f to %4.0f um" \
    [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $xs] \
    [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}] \
    [lindex $ys 0] [lindex $ys end]]
  incr gates
}
if {$gates == 0} {
  error "no clock gate found"
}
