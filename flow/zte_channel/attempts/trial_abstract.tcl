# abstract of a trial partition, for a top's trial placement and global route
# It carries the die and the pins only, so the top links the released timing views beside it.
read_db $::env(TRIAL_ODB)
write_abstract_lef -bloat_occupied_layers $::env(TRIAL_LEF)
