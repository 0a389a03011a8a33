source [file join [file dirname [info script]] setup.tcl]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts "zte die $::env(DIE_AREA), core $::env(CORE_AREA)"
