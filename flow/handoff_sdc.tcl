# Hand-off constraints of one level and mode, resolved on its final database
source flow/common.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
source flow/$level/settings.tcl
set_thread_count $thread_count

read_db $::env(HANDOFF_DB)
source flow/$level/corners.tcl
foreach corner {SS FF} {
    read_spef -corner $corner [format $::env(HANDOFF_SPEF) $corner]
}

# The constraints are read after the parasitics, as sign-off reads them, so that each port delay
# counts from the register nearest the mean arrival of the tree as built. write_sdc then gives
# every loop, query and delay as its result, and the file sources nothing of this machine.
set ::clock_tree_built 1
read_constraints constraints/${design}_$mode.sdc
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
