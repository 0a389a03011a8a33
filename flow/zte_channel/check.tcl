# constraints and supplies after global placement
# The flow stops here on an unconstrained endpoint, an unclocked register, a combinational loop or a supply pin that
# is on no net. The SDC itself stops on a budget that matches no port.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "check_setup found paths that are not constrained"
}

# Cells that placement added take their supplies by the grid's connection rules first.
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, among them [lrange $unconnected 0 4]"
}
puts "check: every endpoint constrained, every supply pin connected"

source flow/kit/unmatched.tcl
