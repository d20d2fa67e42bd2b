# ems detailed routing of the globally routed top
source flow/common.tcl
source flow/ems/settings.tcl
source flow/ems/reports.tcl
source flow/ems/routing.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set reports $build_dir/reports
file mkdir $reports

read_db $build_dir/groute.odb
source flow/ems/corners.tcl
set_layers $top_routing_layer

# Most of the stage's time goes here, and nothing else runs beside it, so it takes 12 threads.
# The passes, and what happens to violations left after them, are set in routing.tcl.
set_thread_count 12
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iter -drc_report_iter_step $route_report_step -verbose 1
set violations [count_violations $reports/route_drc.rpt]
write_violation_summary $reports/route_violations.txt $reports/route_drc.rpt
if {$violations && !$route_violations_allowed} {
    write_db $build_dir/route_violations.odb
    error "$violations routing violations remain, see $reports/route_drc.rpt"
}
if {$violations} {
    puts "ROUTE NOT CLEAN: $violations routing violations remain, see $reports/route_violations.txt"
}
if {[check_antennas -report_file $reports/route_antennas.txt]} {
    error "antenna violations after detailed routing, see $reports/route_antennas.txt"
}
write_db $build_dir/route.odb
