source /opt/signoff/sdc.tcl
source constraints/zte_channel_budgets.tcl

# shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# scan enable held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# The scan ports take their shift budgets, and the functional ports keep theirs, where the 40 ns period leaves
# them wide margin.
set shift_patterns [lmap {direction pattern max min} $channel_shift_budgets {set pattern}]
set budgets {}
foreach {direction pattern max min} $channel_budgets {
  if {$pattern ni $shift_patterns} {
    lappend budgets $direction $pattern $max $min
  }
}
lappend budgets {*}$channel_shift_budgets
set outside [at_mean_arrival clk]
foreach {direction pattern max min} $budgets {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    error "budget for $pattern matches no port"
  }
  set_${direction}_delay {*}$outside -max $max $ports
  set_${direction}_delay {*}$outside -min $min $ports
}
