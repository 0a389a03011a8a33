# the register or gate at the root of a net's buffer tree
proc root_driver {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
      return $inst
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $inst
    }
    set net $input
  }
  error "buffer tree deeper than 30 at [$net getName]"
}
