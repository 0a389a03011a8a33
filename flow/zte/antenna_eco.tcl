# antenna and minimum-budget edits
# Usage: sourced by flow/zte/eco_edits.tcl in the ECO stage, on the routed database with its parasitics loaded.
# Each input over the antenna limit on the routed database is mended by its kind (flow/zte/antenna_procs.tcl), and
# the cells added here are left out of the changed cells, whose nets the ECO stage unroutes, so that each long net
# keeps its wire.
#
# A partition input also gets a buf_8 beside it where the top's earliest arrival at ss falls short of the
# partition's minimum input budget (constraints/zte_channel_budgets.tcl) by less than a margin. The arrival counts
# from the instance's clock pin plus its view's mean internal latency, as the budgets do. In release 1.2 that
# estimate was 0.044 ns (partitions 0 and 1) to 0.059 ns (2 and 3) earlier than flat timing's figure, which counts
# from the instance's registers, so the margin is 0.08 ns. There P0 and P1 were clocked 0.30 ns later than P2 and
# P3 at ss, and smp_data reached P0 at -0.201 ns against its budget of -0.2.
source [file join [file dirname [info script]] antenna_procs.tcl]
set budget_margin 0.08
# The routed database is checked before any edit, since a new cell's net has no wire yet.
set antenna_report [file join $::env(REPORTS_DIR) eco_antennas_routed.log]
check_antennas -report_file $antenna_report
set antenna_pins [antenna_violations $antenna_report]

set before [antenna_cells]

# minimum input budgets of the partition's instances
source [file join [file dirname [info script]] .. .. constraints zte_channel_budgets.tcl]
# earliest data arrival or latest clock arrival at ss, or "" where no path from clk reaches the pin (an input
# held by case analysis)
proc ss_arrival {pin kind} {
  with_output_to_variable text [list report_arrival -scene ss -digits 4 $pin]
  set number {(-?[0-9.]+|---)}
  if {[regexp "\\(clk \\^\\) r $number:$number f $number:$number" $text -> rise_min rise_max fall_min fall_max]} {
    set values [expr {$kind eq "clock" ? [list $rise_max] : [list $rise_min $fall_min]}]
    set values [lsearch -all -inline -not -exact $values ---]
    if {[llength $values] > 0} {
      return [tcl::mathfunc::min {*}$values]
    }
  } elseif {[string first (clk $text] >= 0} {
    error "antenna eco: arrival at ss not read for [get_full_name $pin]: $text"
  }
  if {$kind eq "clock"} {
    error "antenna eco: no clock arrival at [get_full_name $pin]"
  }
  return ""
}
set budget_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "zte_channel"} {
    continue
  }
  set clock_arrival [expr {[ss_arrival [get_pins [$inst getName]/clk] clock] + $internal_latency}]
  foreach {direction ports budget_max budget_min} $channel_budgets {
    if {$direction ne "input"} {
      continue
    }
    set worst ""
    set untimed 0
    foreach pin [get_pins [$inst getName]/$ports] {
      set arrival [ss_arrival $pin data]
      if {$arrival eq ""} {
        incr untimed
        continue
      }
      set early [expr {$arrival - $clock_arrival}]
      if {$worst eq "" || $early < $worst} {
        set worst $early
      }
      if {$early < $budget_min + $budget_margin} {
        incr budget_count [antenna_buffer_pin [sta::sta_to_db_pin $pin] $::antenna_buffer budget]
      }
    }
    puts [format "antenna eco: %s %s earliest %s ns at ss against %.2f, %d pins untimed" [$inst getName] $ports \
      [expr {$worst eq "" ? "none" : [format %.3f $worst]}] $budget_min $untimed]
  }
}

# inputs over the antenna limit, edited after the budgets' buffers
set kinds [antenna_mend $antenna_pins]
lassign [antenna_legalize $before] inserted worst_move
puts "antenna eco: inputs over the limit by kind: $kinds; $budget_count inputs under a minimum budget;\
  $inserted cells inserted, moved at most $worst_move um by legalization"
