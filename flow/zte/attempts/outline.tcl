# outline check of the strip attempts, sourced after flow/zte/setup.tcl in place of its core and die
# The die is the strip's outline, fixed with the neighbours at RTL freeze. The columns and bands are placed inside
# it, and the floorplan stops with the shortfall when they do not fit.
set die_x1 4372.76
set die_y1 1253.92
set core_x1 [expr {$core_x0 + floor(($die_x1 - 2 * $die_margin_x) / $site_width + 1e-6) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_y1 - 2 * $die_margin_y) / $row_height + 1e-6) * $row_height}]
set columns_x1 [expr {$partition_x(3) + $channel_width}]
if {$columns_x1 > $core_x1 + 1e-6} {
  error [format "the columns end at %.2f um, %.2f um beyond the core's east edge at %.2f um" \
    $columns_x1 [expr {$columns_x1 - $core_x1}] $core_x1]
}
if {$middle_y1 + $north_band > $core_y1 + 1e-6} {
  error [format "the north band ends at %.2f um, %.2f um beyond the core's north edge at %.2f um" \
    [expr {$middle_y1 + $north_band}] [expr {$middle_y1 + $north_band - $core_y1}] $core_y1]
}
