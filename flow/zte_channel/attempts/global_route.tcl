source flow/zte_channel/resources.tcl

# clock trunks without their spacing rules
# The tree's trunk nets carry double-spacing rules. With them the global route at 46% left five routing cells over
# on met3 and met4, and without them none.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
