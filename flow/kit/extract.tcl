# Usage: EXTRACT_ODB=6_final.odb EXTRACT_DIR=folder EXTRACT_CUT_OHMS="..." openroad -exit flow/kit/extract.tcl
# parasitics of a routed database at ss, tt and ff
# The kit's rules give maximum RC at ss, nominal at tt and minimum at ff; the cuts take the kit's contact
# resistances. The extraction reorders the database's wires, so it runs in a session of its own that writes no
# database, and the ECO reads its SPEF files.
read_db $::env(EXTRACT_ODB)
dict for {name ohms} $::env(EXTRACT_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
foreach {corner rules} {ss max tt nom ff min} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(EXTRACT_DIR)/$corner.spef
}
