read_db $::env(DAMAGE_INPUT)

# the scan input of one flop in the middle of a chain, taken off its net
set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$scan_in getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      set cut $scan_in
    }
  }
  if {$cut ne ""} {
    break
  }
}
if {$cut eq ""} {
  error "no flop follows another on a chain in $::env(DAMAGE_INPUT)"
}
$cut disconnect
puts "scan input of [[$cut getInst] getName] disconnected"

write_db $::env(DAMAGE_OUTPUT)
