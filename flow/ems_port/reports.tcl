# ems_port figures shared by the stages from the clock tree on

# Clock targets (ps): port registers around the mean arrival, the lane's clock-to-data spread, rx insertion
set port_register_spread 35.0
set lane_skew_budget 60.0
set lane_insertion_limit 350.0

# Slack at each corner, cell count, area, utilization and SLVT share. Taps count in the area, not in
# the cells, and fill counts in neither.
proc write_metrics {path} {
    set block [ord::get_db_block]
    set lines {}
    foreach corner {SS FF} {
        set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
        lappend lines [format "setup_%s_ps %.1f" $corner $setup] [format "hold_%s_ps %.1f" $corner $hold]
    }
    lappend lines [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

    set cells 0
    set slvt 0
    set buffers 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[string match {BUF*} [$master getName]]} {
            incr buffers
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    lappend lines [format "cells %d" $cells] [format "buffers %d" $buffers] [format "area_um2 %.1f" $cell_area] \
        [format "utilization %.3f" [expr {$cell_area / $core_area}]] [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]

    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Clock figures at both corners
# Latencies are midway between the early and the late arrival, as the port budgets count them.
# Port registers are the flops that launch to an output or capture from a clocked input other
# than the lane. The lane's clock-to-data figure is the capture clock's latency less the data's
# delay from its pin, spread over every capture flop of both edges.
proc write_clock_report {path} {
    global lane_data port_register_spread lane_skew_budget lane_insertion_limit
    set lines {}
    set latencies [::clock_arrival::latencies]

    # Insertion
    set means {}
    foreach clock {core_clk rx_clk} {
        foreach corner {SS FF} {
            set values {}
            dict for {pin corners} [dict get $latencies $clock] {
                lappend values [expr {[dict get $corners $corner] * 1e12}]
            }
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set means $clock $corner $mean
            lappend lines [format "%s %s insertion min %.1f mean %.1f max %.1f ps over %d registers" $clock $corner \
                [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
        }
    }

    # Port registers around the mean
    set lane_ports [get_ports $lane_data]
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in {core_clk rx_clk core_rst_n rx_rst_n scan_mode scan_en} || [lsearch -exact $lane_ports $port] >= 0} {
            continue
        }
        lappend inputs $port
    }
    set flops {}
    foreach cell [all_registers -edge_triggered] {
        dict set flops [get_full_name $cell] 1
    }
    set registers {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set name [get_full_name [get_cells -quiet -of_objects $pin]]
        if {[dict exists $flops $name]} {
            lappend registers $name
        }
    }
    set registers [lsort -unique $registers]
    foreach clock {core_clk rx_clk} {
        foreach corner {SS FF} {
            set worst 0.0
            set worst_name ""
            set count 0
            foreach name $registers {
                set pin [get_pins $name/CLK]
                if {![dict exists $latencies $clock $pin]} {
                    continue
                }
                incr count
                set offset [expr {[dict get $latencies $clock $pin $corner] * 1e12 - [dict get $means $clock $corner]}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_name $name
                }
            }
            lappend lines [format "%s %s port registers %d, farthest from the mean %+.1f ps (%s), limit %.0f" \
                $clock $corner $count $worst $worst_name $port_register_spread]
        }
    }

    # Lane capture
    set capture [get_fanout -from $lane_ports -endpoints_only -flat]
    foreach corner {SS FF} {
        foreach side {max min} {
            set values {}
            foreach pin $capture {
                set end [lindex [find_timing_paths -from $lane_ports -to $pin -path_delay $side -corner $corner] 0]
                set data [expr {[[$end path] arrival] - [[[$end path] start_path] arrival]}]
                lappend values [expr {([$end target_clk_delay] - $data) * 1e12}]
            }
            lappend lines [format "lane %s %s clock less data min %.1f max %.1f, spread %.1f ps over %d capture flops, budget %.0f" \
                $corner $side [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values] $lane_skew_budget]
        }
    }
    set rx_worst 0.0
    dict for {pin corners} [dict get $latencies rx_clk] {
        set rx_worst [expr {max($rx_worst, [dict get $corners SS] * 1e12)}]
    }
    lappend lines [format "rx_clk insertion at SS %.1f ps, limit %.0f" $rx_worst $lane_insertion_limit]

    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
