# ems figures shared by the stages from the clock tree on

# Clock targets (ps): registers on port paths around the flat mean, flat insertion and skew
set port_register_spread 35.0
set core_insertion_limit 595.0
set core_skew_limit 100.0

# The routed partition's clock figures from its core_clk pin, measured by flow/ems/port_clock.tcl.
# The partition's own report (final_clock.txt) counts its driving cell in and reads 25 ps late at SS.
set port_clock_report [file join [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}] \
    reports port_clock.txt]

# Slack at each corner, cell count, area, row utilization and SLVT share. Macros, taps and fill
# count in none of them.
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
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[string match {BUF*} [$master getName]]} {
            incr buffers
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    }
    lappend lines [format "cells %d" $cells] [format "buffers %d" $buffers] [format "area_um2 %.1f" $cell_area] \
        [format "row_utilization %.3f" [expr {$cell_area / $row_area}]] [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]

    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# The routed partition's own core_clk figures at each corner: {SS {min .. mean .. max .. count .. port ..}}
proc read_port_clock {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set figures {}
    foreach corner {SS FF} {
        if {![regexp "core_clk $corner insertion min (\\S+) mean (\\S+) max (\\S+) ps over (\\d+) registers" $text \
            -> low mean high count]} {
            error "$path gives no core_clk insertion at $corner"
        }
        if {![regexp "core_clk $corner port registers \\d+, farthest from the mean (\\S+) ps" $text -> offset]} {
            error "$path gives no core_clk port register offset at $corner"
        }
        dict set figures $corner [dict create min $low mean $mean max $high count $count port $offset]
    }
    return $figures
}

# Latency of a clock pin at each corner, midway between early and late (ps)
proc pin_latency {pin clock} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock]} {
        error "[get_full_name $pin] is not reached by $clock"
    }
    return [dict map {corner seconds} [dict get $found $clock] {expr {$seconds * 1e12}}]
}

# Top registers on port paths: those that talk to the block's ports other than clocks, resets and
# scan controls, or to a partition's pins. The cones are walked in the database, since the timer's
# fan-in search stops on the partitions' pins.
proc top_port_registers {} {
    set block [ord::get_db_block]
    set skip {^(core_clk|ring_clk|scan_clk|rx_|core_rst_n|ring_rst_n|rx_rst_n|scan_)}
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        if {[regexp $skip [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward [$bterm getNet]
        } else {
            lappend backward [$bterm getNet]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ems_port"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}
                || [regexp $skip [[$iterm getMTerm] getName]]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend forward $net
            } else {
                lappend backward $net
            }
        }
    }

    set registers {}
    set seen {}
    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                if {![string match ICG* [$master getName]]} {
                    dict set registers [$inst getName] 1
                }
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend forward [$out getNet]
                }
            }
        }
    }
    set seen {}
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            if {![string match ICG* [$master getName]]} {
                dict set registers [$inst getName] 1
            }
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                lappend backward [$input getNet]
            }
        }
    }
    return [dict keys $registers]
}

# Clock figures at both corners, flat across the levels. A partition's registers count as its
# core_clk pin's latency plus the routed partition's insertion from that pin.
proc write_clock_report {path {port_registers {}}} {
    global port_clock_report port_register_spread core_insertion_limit core_skew_limit
    set port [read_port_clock $port_clock_report]
    set latencies [::clock_arrival::latencies {ems_port fakeram_256x128}]
    set lines {}

    foreach corner {SS FF} {
        # Top registers
        set values {}
        dict for {pin corners} [dict get $latencies core_clk] {
            lappend values [dict get $corners $corner]
        }
        set values [lmap value $values {expr {$value * 1e12}}]
        set top_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "core_clk %s top insertion min %.1f mean %.1f max %.1f ps over %d registers" $corner \
            [tcl::mathfunc::min {*}$values] $top_mean [tcl::mathfunc::max {*}$values] [llength $values]]

        # Partition pins
        set inside [dict get $port $corner]
        set sum [tcl::mathop::+ {*}$values]
        set count [llength $values]
        set flat_min [tcl::mathfunc::min {*}$values]
        set flat_max [tcl::mathfunc::max {*}$values]
        set pin_arrivals {}
        foreach pin [lsort -dictionary [lmap pin [get_pins u_port*/core_clk] {get_full_name $pin}]] {
            set arrival [dict get [pin_latency [get_pins $pin] core_clk] $corner]
            dict set pin_arrivals $pin $arrival
            set registers [expr {$arrival + [dict get $inside mean]}]
            lappend lines [format "core_clk %s %s %.1f ps, its registers %.1f ps mean (%.1f inside)" $corner $pin \
                $arrival $registers [dict get $inside mean]]
            set sum [expr {$sum + $registers * [dict get $inside count]}]
            incr count [dict get $inside count]
            set flat_min [expr {min($flat_min, $arrival + [dict get $inside min])}]
            set flat_max [expr {max($flat_max, $arrival + [dict get $inside max])}]
        }
        set flat_mean [expr {$sum / $count}]
        lappend lines [format "core_clk %s flat mean %.1f ps, min %.1f, max %.1f (limit %.0f), skew %.1f (limit %.0f) over %d registers" \
            $corner $flat_mean $flat_min $flat_max $core_insertion_limit [expr {$flat_max - $flat_min}] $core_skew_limit $count]
        lappend lines [format "core_clk %s top mean less flat mean %+.1f ps" $corner [expr {$top_mean - $flat_mean}]]

        # Port registers around the flat mean
        set worst 0.0
        set worst_name ""
        set by_name {}
        dict for {pin corners} [dict get $latencies core_clk] {
            dict set by_name [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners $corner]
        }
        set counted 0
        foreach name $port_registers {
            if {![dict exists $by_name $name]} {
                continue
            }
            incr counted
            set offset [expr {[dict get $by_name $name] * 1e12 - $flat_mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_name $name
            }
        }
        dict for {pin arrival} $pin_arrivals {
            set offset [expr {$arrival + [dict get $inside mean] + [dict get $inside port] - $flat_mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_name "$pin port registers"
            }
        }
        lappend lines [format "core_clk %s port registers (%d at the top), farthest from the flat mean %+.1f ps (%s), limit %.0f" \
            $corner $counted $worst $worst_name $port_register_spread]
    }

    foreach corner {SS FF} {
        set values {}
        dict for {pin corners} [dict get $latencies ring_clk] {
            lappend values [expr {[dict get $corners $corner] * 1e12}]
        }
        lappend lines [format "ring_clk %s insertion min %.1f mean %.1f max %.1f ps over %d registers" $corner \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values] [llength $values]]
    }

    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Overflow by layer, from the router's final table, and by area of the floorplan and direction,
# from its congestion report, whose entries name no layer. A line of either that does not parse
# stops the stage.
proc floorplan_area {x y} {
    global west_column field_width corridor_top port_height south_gap
    if {$y < $south_gap + $port_height} {
        return "partition row"
    }
    if {$y < $corridor_top} {
        return corridor
    }
    if {$x < $west_column} {
        return "west column"
    }
    if {$x < $west_column + $field_width} {
        return "bank field"
    }
    return "east of the bank field"
}

proc write_overflow {path log congestion_file} {
    set layers {}
    foreach line [split $log \n] {
        if {[regexp {^\s*(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line \
            -> layer resource demand usage horizontal vertical total]} {
            dict set layers $layer [list $usage $total]
        }
    }
    if {![dict size $layers]} {
        error "the global router printed no congestion table"
    }

    set areas {}
    set entries 0
    if {[file exists $congestion_file]} {
        set channel [open $congestion_file]
        set text [read $channel]
        close $channel
        foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
            incr entries
            if {![regexp {^\s*(\w+) congestion} $entry -> direction]
                || ![regexp {overflow:\s*(\d+)} $entry -> overflow]
                || ![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $entry -> x1 y1 x2 y2]} {
                error "$congestion_file: entry $entries does not parse: [string range $entry 0 120]"
            }
            set area [floorplan_area [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
            dict incr areas $area 0
            dict incr areas "$area [string tolower $direction]" $overflow
            dict incr areas $area $overflow
        }
    }

    set lines [list "Overflow by layer (usage, total overflow)"]
    dict for {layer figures} $layers {
        lappend lines [format "  %-6s %6.2f%% %8d" $layer {*}$figures]
    }
    lappend lines "Overflow by area, from $entries congested gcells in [file tail $congestion_file]"
    foreach area {"partition row" corridor "west column" "bank field" "east of the bank field"} {
        if {![dict exists $areas $area]} {
            continue
        }
        set horizontal [expr {[dict exists $areas "$area horizontal"] ? [dict get $areas "$area horizontal"] : 0}]
        set vertical [expr {[dict exists $areas "$area vertical"] ? [dict get $areas "$area vertical"] : 0}]
        lappend lines [format "  %-24s %8d  (horizontal %d, vertical %d)" $area [dict get $areas $area] $horizontal $vertical]
    }
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
