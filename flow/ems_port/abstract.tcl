# ems_port views for the top: the abstract LEF and the timing model of one corner
source flow/common.tcl
source flow/ems_port/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set corner $::env(ABSTRACT_CORNER)
set source_db [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "$build_dir/place.odb"}]
set_thread_count $thread_count

read_db $source_db
read_libraries $corner
set_layers $top_routing_layer

# The routed database's parasitics are read ahead of the constraints, so that the port budgets
# and the arcs count from the tree as built.
if {[info exists ::env(ABSTRACT_SPEF)]} {
    read_spef $::env(ABSTRACT_SPEF)
    set ::clock_tree_built 1
}

# write_timing_model counts the port driver into every arc, so the views are written from a copy
# of the constraints without set_driving_cell. One corner per session keeps the fast view's
# clock-to-output its own.
set sdc $build_dir/views_$corner.sdc
exec grep -v {^set_driving_cell} constraints/ems_port_func.sdc > $sdc
read_constraints $sdc

# The constraints query timing while they are read, and the arcs written after that counted the
# partition's clock-to-output 14.5 ps slow at SS (about 7 ps at FF) against the same database
# timed with the parasitics read last. The parasitics are therefore read again.
if {[info exists ::env(ABSTRACT_SPEF)]} {
    read_spef $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
