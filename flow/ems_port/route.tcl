# ems_port routing on M1 to M6: global route, repair on its parasitics, antennas, detailed route
source flow/common.tcl
source flow/ems_port/settings.tcl
source flow/ems_port/reports.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set reports $build_dir/reports
file mkdir $reports
set_thread_count $thread_count

read_db $build_dir/shift_hold.odb
source flow/ems_port/corners.tcl
set_dont_use $placement_dont_use
set_layers $top_routing_layer
set_wire_rc -clock -layer M5

# Port budgets follow the tree, so the constraints are read again once parasitics exist.
read_constraints constraints/ems_port_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/ems_port_func.sdc

# Global route
# The router stops with an error on any overflow that its congestion iterations leave.
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_metrics $reports/groute_metrics_before_repair.txt

# Repair on global-route parasitics
# The scan controls are freed for the electrical repair, as at placement. Extraction reads some
# slews above the global router's estimate, hence the margins and, for this repair only, the fanout limit.
# One BUFx2 fanout net of the packer's map, 32 loads, read 333.5 ps once extracted against the
# 320 ps limit, after this repair had held it to 256 ps (run ems_port_cfg_02), so the slew margin is 30%.
set setup_margin 10
set hold_margin 10
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout 32 [current_design]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt
check_placement -verbose

estimate_parasitics -global_routing
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/groute_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -digits 1 > $reports/groute_hold_$corner.txt
}
write_clock_report $reports/groute_clock.txt
write_metrics $reports/groute_metrics.txt

# Antennas
# The kit's technology LEF has no antenna rules and its library no diode, so there is nothing to
# repair. The check still runs, and the stage stops if it ever finds a violation.
if {[check_antennas -report_file $reports/groute_antennas.txt]} {
    error "antenna violations after global routing, see $reports/groute_antennas.txt"
}

# Detailed route
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]]
}
if {$violations} {
    write_db $build_dir/route_violations.odb
    error "$violations routing violations remain, see $reports/route_drc.rpt"
}
if {[check_antennas -report_file $reports/route_antennas.txt]} {
    error "antenna violations after detailed routing, see $reports/route_antennas.txt"
}
write_db $build_dir/route.odb
