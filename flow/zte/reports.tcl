# placed timing at each corner, in mode func
set_case_analysis 0 [get_ports scan_en]
set reports $::env(REPORTS_DIR)
set summary [open $reports/zte_place_summary.rpt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-5s worst setup slack %7.3f ns, tns %9.3f ns, worst hold slack %7.3f ns, tns %9.3f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/zte_place_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/zte_place_hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 40 -unique_paths_to_endpoint -format end -digits 3 \
  > $reports/zte_place_endpoints.rpt
check_setup -verbose > $reports/zte_place_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/zte_place_electrical.rpt

# the top's own cells, macros and utilization
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [$master getArea]}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [$master getArea]}]
  }
}
set core_area [[$block getCoreArea] area]
puts $summary [format "%d cells of its own, %.0f um2; macros %.0f um2; cells, taps and macros %.1f%% of the core" \
  $cells [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary
