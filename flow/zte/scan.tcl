# scan flops
# Every flop is swapped for its scan twin before placement, so that placement and timing see the final cells.
# The chains are stitched after global placement, by location.
scan_replace

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sky130_fd_sc_hd__df* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin, among them [lrange $plain 0 4]"
}
