source /opt/signoff/sdc.tcl
source constraints/zte_channel_budgets.tcl

# core clock
create_clock -name clk -period 12.121 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# scan enable held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The partition's timing views are written with channel_views set and no driving cell on clk, because
# write_timing_model would add that cell's delay to every arc of the views.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
if {![info exists ::channel_views]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports clk]
}
set_load 0.020 [all_outputs]

# port budgets
set outside [at_mean_arrival clk]
foreach {direction pattern max min} $channel_budgets {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    error "budget for $pattern matches no port"
  }
  set_${direction}_delay {*}$outside -max $max $ports
  set_${direction}_delay {*}$outside -min $min $ports
}
