# scan chains
# Chains of equal length snake through stripes of four rows, each starting nearest the test ports at mid height on
# the west edge, so that consecutive flops lie close together.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {4 * 2.72 * $dbu}]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set flops [lsort -integer -index 2 $flops]
set chains [llength [get_ports {scan_in[*]}]]
if {$chains == 0 || $chains != [llength [get_ports {scan_out[*]}]]} {
  error "scan_in and scan_out ports do not match"
}

# scan enable, from the clock gates' test enable
set enable "NULL"
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} {
    set enable [[$inst findITerm SCE] getNet]
    break
  }
}
if {$enable eq "NULL"} {
  error "no clock gate shows the scan enable net"
}

set length [expr {int(ceil([llength $flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members {}
  foreach flop [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    lassign $flop inst x y
    set band [expr {int(abs($y - $middle) / $stripe)}]
    set order [expr {$band % 2 ? -$x : $x}]
    lappend members [list $inst $band $order]
  }
  set members [lsort -integer -index 2 $members]
  set members [lsort -integer -index 1 $members]

  # scan input, through a buffer at the port
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  set input_buffer [odb::dbInst_create $block $buffer "scan_chain_${chain}_in_buffer"]
  [$input_buffer findITerm A] connect $port_net
  [$input_buffer findITerm X] connect $previous
  $input_buffer setLocation {*}[[lindex $members 0 0] getLocation]
  $input_buffer setPlacementStatus PLACED

  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # scan output, through a buffer in place of the tie that the RTL leaves there
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match sky130_fd_sc_hd__conb* [[$driver getMaster] getName]]} {
        set used 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  set output_buffer [odb::dbInst_create $block $buffer "scan_chain_${chain}_out_buffer"]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm X] connect $port_net
  $output_buffer setLocation {*}[[lindex $members end 0] getLocation]
  $output_buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $members] flops"
}

# the placed design as global placement leaves it
source [file join [file dirname [info script]] check.tcl]
