# read register anchors, an attempt used as the top's PRE_GLOBAL_PLACE_TCL with read_release.tcl as its
# POST_DETAIL_PLACE_TCL
source [file join [file dirname [info script]] .. hooks.tcl]
source [file join [file dirname [info script]] .. setup.tcl]

# read registers beside the SRAMs
# Each register that loads an SRAM's read data is locked at its pin's x in the first free row outside the macro
# edge, and released after detailed placement. Left free, the upper row's lower-word registers followed their
# loads to the partitions' south edges, 930 um from dout1, and put that wire on the half-cycle read instead of the
# full-cycle broadcast.
set block [ord::get_db_block]
set site [ord::microns_to_dbu $site_width]
set height [ord::microns_to_dbu $row_height]
set origin [[$block getCoreArea] xMin]
set reach [ord::microns_to_dbu 12.0]
# room for a larger flop, should repair resize one
set room [expr {4 * $site}]

# row segments and fixed cells by row
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]
set used [dict create]
foreach y $row_ys {
  dict set used $y {}
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set locked 0
set farthest 0
foreach name $srams {
  set sram [$block findInst $name]
  set box [$sram getBBox]

  # registers on each edge, west to east
  set edges [dict create north {} south {}]
  foreach iterm [$sram getITerms] {
    if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]]} {
      continue
    }
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads $other
      }
    }
    set names [lmap load $loads {string map {\\ {}} [[$load getInst] getName]}]
    if {[llength $loads] != 1 || ![regexp {u_zone_read\.(lower|upper)_word\[} [lindex $names 0]]} {
      error "read anchors: $name/[[$iterm getMTerm] getName] should load one read register, loads $names"
    }
    set register [[lindex $loads 0] getInst]
    lassign [$iterm getAvgXY] - x y
    set edge [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? "north" : "south"}]
    dict lappend edges $edge [list $x $y $register]
  }

  foreach edge {north south} {
    set rows {}
    foreach y $row_ys {
      if {$edge eq "north" && $y >= [$box yMax]} {
        lappend rows $y
      } elseif {$edge eq "south" && $y + $height <= [$box yMin]} {
        set rows [linsert $rows 0 $y]
      }
    }
    foreach entry [lsort -integer -index 0 [dict get $edges $edge]] {
      lassign $entry pin_x pin_y register
      set width [[$register getMaster] getWidth]
      set span [expr {$width + $room}]
      set target [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site) * $site}]

      # nearest free place within reach, row by row outward from the edge
      set place ""
      foreach y [lrange $rows 0 4] {
        for {set step 0} {$step <= $reach && $place eq ""} {incr step $site} {
          foreach x [list [expr {$target - $step}] [expr {$target + $step}]] {
            set orient ""
            foreach segment [dict get $segments $y] {
              lassign $segment x0 x1 row_orient
              if {$x >= $x0 && $x + $span <= $x1} {
                set orient $row_orient
              }
            }
            if {$orient eq ""} {
              continue
            }
            set clear 1
            foreach interval [dict get $used $y] {
              lassign $interval x0 x1
              if {$x < $x1 && $x + $span > $x0} {
                set clear 0
                break
              }
            }
            if {$clear} {
              set place [list $x $y $orient]
              break
            }
          }
        }
        if {$place ne ""} {
          break
        }
      }
      if {$place eq ""} {
        error "read anchors: no free place for [$register getName] within five rows of $name's $edge edge"
      }

      lassign $place x y orient
      $register setOrient $orient
      $register setLocation $x $y
      $register setPlacementStatus LOCKED
      dict lappend used $y [list $x [expr {$x + $span}]]
      incr locked
      set farthest [expr {max($farthest, abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y))}]
    }
  }
}
puts [format "read anchors: %d read registers locked beside %d SRAMs, %.1f um from their pins at most" $locked \
  [llength $srams] [ord::dbu_to_microns $farthest]]
