# ems global routing on M2 to M7, and repair on its parasitics; detailed routing is the next stage
source flow/common.tcl
source flow/ems/settings.tcl
source flow/ems/reports.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set reports $build_dir/reports
file mkdir $reports
set_thread_count $thread_count

read_db $build_dir/cts.odb
set_placement_padding -global -left $cell_padding -right $cell_padding
source flow/ems/corners.tcl
set_dont_use $placement_dont_use
set_layers $top_routing_layer
set_wire_rc -clock -layer M5

# Over the banks M5 to M7 carry long straight buses with no pins beneath them, so M4 to M7 keep
# back no capacity. With 0.15 on M4 and M5 and 0.10 on M6 and M7, the top with the six-word return
# buffer still had 1,125 gcells over after five congestion iterations and took all 20 to reach
# one, routing crossbar nets round detours: setup read -455.8 ps at SS before repair, where the
# first pass alone read -36.0 ps (run ems_rb_01). With none kept back, the same clock tree
# database reached no overflow after 17 iterations, with 6% less wire and -33.6 ps.
set_global_routing_layer_adjustment M4-M7 0.0

# Pins on the routing tracks
# The floorplan spreads the west and notch pins evenly, off the tracks of their layer, and
# detailed routing found no path for notch pins of ports 4 to 6 beside a worker's edge
# (DRT-0255, run ems_route_03). Each pin moves across its edge to the nearest track of its
# layer; pins on one layer stand at least 0.47 um apart, so no two take the same track.
set block [ord::get_db_block]
set snapped 0
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getName] eq "M3" || [$layer getName] eq "M9"} {
        continue
    }
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        set tracks [$grid getGridY]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set offset [expr {$origin + round(double($centre - $origin) / $step) * $step - $centre}]
    if {$offset == 0} {
        continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {[$layer getDirection] eq "VERTICAL"} {
        incr x1 $offset
        incr x2 $offset
    } else {
        incr y1 $offset
        incr y2 $offset
    }
    odb::dbBPin_destroy [lindex $pins 0]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus PLACED
    incr snapped
}
puts "pins on tracks: $snapped moved to the nearest track of their layer"

# Port budgets follow the tree, so the constraints are read again once parasitics exist.
read_constraints constraints/ems_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/ems_func.sdc

# Global route
# The overflow that the congestion iterations leave is written out by layer and by area. More
# than overflow_allowed stops the stage before detailed routing. One track over in a single
# square (bank 9's west edge on M6, where the bank grid's strap leaves seven tracks, run
# ems_route_07) is left to the detailed router, whose own violations sign-off judges.
# An iteration takes one to two minutes on the top, so the stage allows 20 of them.
set overflow_allowed 1
file delete -force $reports/route_congestion.rpt
utl::teeStringBegin
global_route -congestion_iterations 20 -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose
set log [utl::teeStringEnd]
write_overflow $reports/route_overflow.txt $log $reports/route_congestion.rpt
set totals [regexp -all -inline -line {^\s*Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log]
if {![llength $totals]} {
    error "the global router printed no total overflow"
}
set overflow [lindex $totals end]
if {$overflow > $overflow_allowed} {
    write_db $build_dir/route_congested.odb
    error "global routing left $overflow overflow, more than $overflow_allowed, see $reports/route_overflow.txt"
}
estimate_parasitics -global_routing
write_metrics $reports/groute_metrics_before_repair.txt

# Paths, endpoints and clock arrivals before repair, to tell detours from a shifted clock
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/groute_setup_before_repair_$corner.txt
    report_checks -path_delay max -scenes $corner -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 > $reports/groute_endpoints_before_repair_$corner.txt
}
write_clock_report $reports/groute_clock_before_repair.txt [top_port_registers]

# Repair on global-route parasitics
# The scan controls are freed for the electrical repair, as at placement.
set setup_margin 10
set hold_margin 10
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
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
write_clock_report $reports/groute_clock.txt [top_port_registers]

write_metrics $reports/groute_metrics.txt

# Antennas
# The kit's technology LEF has no antenna rules and its library no diode, so the check only
# guards against a change of kit.
if {[check_antennas -report_file $reports/groute_antennas.txt]} {
    error "antenna violations after global routing, see $reports/groute_antennas.txt"
}

# The repaired, globally routed database is the detailed router's input, and it can be retried from it.
write_db $build_dir/groute.odb

# Wires of the worst path
# Route 07 ended this stage at -283.7 ps at SS after repair had reached -10.5 ps, with 540 ps on
# one net of the worst path. The global route's length of each net on the worst path, by layer,
# shows whether the incremental route took such a net round a detour. Queries of the timing
# between the repair and the incremental route stopped OpenROAD with a segmentation fault, so
# the repair's own figures stand in the log.
# The report comes after the database is written and cannot stop the stage.
set wires_done [catch {
    set worst_nets {}
    foreach path [find_timing_paths -path_delay max -sort_by_slack] {
        foreach point [get_property $path points] {
            foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
                lappend worst_nets [get_full_name $net]
            }
        }
    }
    report_wire_length -net [lsort -unique $worst_nets] -global_route -verbose -file $reports/groute_worst_wires.txt
} message]
if {$wires_done} {
    puts "the worst path's wire lengths were not written: $message"
}
