# port budgets against the built tree
# The SDC is read again now that the tree exists, so that every port budget counts from the registers' mean clock
# arrival. The timing repair that the tree step skipped runs after it.
set ::clock_tree_built 1
source $::env(ZTE_SDC_FILE)
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
