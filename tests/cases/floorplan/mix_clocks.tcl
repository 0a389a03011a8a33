read_db $::env(DAMAGE_INPUT)

# The first flop of a chain, reached from its scan input port through buffers.
proc first_flop {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [$iterm getInst]
      }
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL"} {
        set next [$output getNet]
      }
    }
    set net $next
  }
  error "no flop starts chain $chain in $::env(DAMAGE_INPUT)"
}

# the first flop of chain 16, on clk, moved to the clock of chain 19, on axi_clk
set core [first_flop 16]
set axi [first_flop 19]
set clock [[$core findITerm CLK] getNet]
[$core findITerm CLK] disconnect
[$core findITerm CLK] connect [[$axi findITerm CLK] getNet]
puts "[$core getName] moved from [$clock getName] to [[[$axi findITerm CLK] getNet] getName]"

write_db $::env(DAMAGE_OUTPUT)
