# ems_port hold repair in the scan shift mode at both corners
source flow/common.tcl
source flow/ems_port/settings.tcl
source flow/ems_port/reports.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set reports $build_dir/reports
file mkdir $reports
set_thread_count $thread_count

read_db $build_dir/cts.odb
source flow/ems_port/corners.tcl
set_dont_use $placement_dont_use
set_layers $top_routing_layer
set_wire_rc -clock -layer M5

# Port budgets follow the tree, so the constraints are read again once parasitics exist.
read_constraints constraints/ems_port_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/ems_port_shift.sdc

# In shift the lane is clocked from core_clk through its clock mux and trails the core flops by the
# mux and the long wire to it. The inputs count from the mean arrival with no minimum delay, and the
# read pointer's synchronizer takes core_clk data, so these paths need hold buffers that the
# functional repair cannot see.
foreach corner {SS FF} {
    report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -format end > $reports/shift_hold_before_$corner.txt
}
set hold_margin 10

# Lane inputs
# Every lane input gets the same chain of delay cells behind its pin buffer, one stage at a time
# until the capture flops meet hold in shift at both corners. Equal chains leave the lane's
# clock-to-data spread as it was, where the repair below would buffer each bit differently.
# rx_valid passes an AND gate more than the data bits, so its first stage is the short delay cell.
# Every stage goes beside the loads of its bit, so the chains are alike down to their wires.
proc pin_buffer_output {port} {
    set pin_buffer [[lindex [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] 0] getInst]
    return [[[$pin_buffer findITerm Y] getNet] getName]
}
proc load_centre {net} {
    set x 0
    set y 0
    set loads 0
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            incr loads
        }
    }
    return [list [ord::dbu_to_microns [expr {$x / $loads}]] [ord::dbu_to_microns [expr {$y / $loads}]]]
}
set chains {}
foreach port [get_ports {rx_data[*]}] {
    dict set chains [pin_buffer_output [get_full_name $port]] {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}
dict set chains [pin_buffer_output rx_valid] {HB1xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set capture_pins [get_fanout -from [get_ports $lane_data] -endpoints_only -flat]
proc lane_hold_slack {pins} {
    set worst ""
    foreach corner {SS FF} {
        set slack [sta::time_sta_ui [[lindex [find_timing_paths -to $pins -path_delay min -scenes $corner] 0] slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set stages 0
while {[set lane_slack [lane_hold_slack $capture_pins]] < $hold_margin} {
    if {[incr stages] > 4} {
        error "the lane still misses shift hold by [format %.1f [expr {$hold_margin - $lane_slack}]] ps after four delay stages"
    }
    dict for {net cells} $chains {
        set cell [lindex $cells [expr {min($stages, 2) - 1}]]
        insert_buffer -net $net -buffer_cell $cell -location [load_centre $net] -buffer_name lane_delay -net_name lane_delay_net
    }
    estimate_parasitics -placement
}
puts [format "lane inputs: %d delay stages, worst shift hold slack at the capture flops %.1f ps" $stages $lane_slack]

# Scan inputs
# The inputs count from the mean arrival, and the first flop of a chain can sit anywhere in the
# tree. Routing moved the first flop of chain 2 19 ps further from the mean (run ems_port_cfg_02:
# +10 ps of shift hold here, -9.0 ps at FF once extracted), so every scan input gets one delay cell
# behind its pin buffer, which the shift mode spares easily at 100 MHz.
foreach port [get_ports {scan_in[*]}] {
    set net [pin_buffer_output [get_full_name $port]]
    insert_buffer -net $net -buffer_cell HB4xp67_ASAP7_75t_L -location [load_centre $net] -buffer_name scan_in_delay \
        -net_name scan_in_delay_net
}
estimate_parasitics -placement

# Remaining hold in shift
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {SS FF} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/shift_hold_$corner.txt
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $reports/shift_setup_$corner.txt
}
write_metrics $reports/shift_hold_metrics.txt

write_db $build_dir/shift_hold.odb
