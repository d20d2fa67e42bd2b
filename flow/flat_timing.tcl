# Flat timing of ems with every partition as its routed netlist, at one corner (run with sta)

# Limits of the specification (ps)
set core_insertion_limit 595.0
set core_skew_limit 100.0
set port_register_spread 35.0
set lane_insertion_limit 350.0
set lane_skew_budget 60.0

# Depth-based derate for the lane report: 3 sigma of 5% a stage over the square root of the path's
# stages, as in Flat and depth-based derating on short and long paths (worked example). It stands
# beside the constraints' flat 5% derate and judges nothing.
set flat_derate 0.05
set depth_sigma 0.05
set depth_k 3.0

set failures 0
proc verdict {passed item text} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
    return $passed
}

# A missing input or a step that stops is a failure of the whole check, with no figures.
proc stop {text} {
    puts "FAIL flat timing: $text"
    puts "FLAT TIMING FAIL"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    set paths $::env($name)
    foreach path $paths {
        if {$name ne "FLAT_CORNER" && ![file readable $path]} {
            stop "$name names $path, which can't be read"
        }
    }
    return $paths
}

# Runs a command and stops on any warning or error it prints, such as a SPEF net that names
# nothing in the netlist or a constraint that matches no object.
proc quiet {label args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        stop "$label: $result"
    }
    set findings [regexp -all -inline -line {^.*(Warning|Error).*$} $text]
    set findings [lsearch -all -inline -not -regexp $findings {No common period}]
    if {[llength $findings]} {
        stop "$label printed [llength $findings] warnings, first [lrange $findings 0 4]"
    }
    return $result
}

set corner [input FLAT_CORNER]
if {$corner ni {SS FF}} {
    stop "FLAT_CORNER is $corner, not SS or FF"
}
set top_netlist [input FLAT_TOP_NETLIST]
set top_spef [input FLAT_TOP_SPEF]
set port_netlist [input FLAT_PORT_NETLIST]
set port_spef [input FLAT_PORT_SPEF]
set port_clock_report [input FLAT_PORT_CLOCK]
set sdc_files [input FLAT_SDC]
set top_estimated [expr {[info exists ::env(FLAT_TOP_ESTIMATED)] && $::env(FLAT_TOP_ESTIMATED)}]
set lane_table [expr {[info exists ::env(FLAT_LANE_TABLE)] ? $::env(FLAT_LANE_TABLE) : ""}]

# Libraries
# The partitions are read as netlists, so their abstract views are left out.
source flow/common.tcl
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
# The banks have only a typical view, which serves both corners.
read_liberty $lib_dir/fakeram_256x128.lib

# Netlists
quiet "reading $top_netlist" read_verilog $top_netlist
quiet "reading $port_netlist" read_verilog $port_netlist
quiet "linking ems" link_design ems
set partitions [lsort -dictionary [lmap cell [get_cells u_port*] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
    stop "found [llength $partitions] partitions u_port*, expected 8"
}
foreach partition $partitions {
    if {[get_property [get_cells $partition] ref_name] ne "ems_port"} {
        stop "$partition is not linked to the ems_port netlist"
    }
}

# Parasitics
# The top's SPEF goes first. A net read into a partition with -path then joins the top's network
# at its pin, while the top's SPEF read later would replace every net that crosses a partition pin.
quiet "reading $top_spef" read_spef $top_spef
foreach partition $partitions {
    quiet "reading $port_spef into $partition" read_spef -path $partition $port_spef
}
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "the parasitic annotation report does not parse: $text"
}
if {$unannotated || $partial} {
    stop "$unannotated drivers have no parasitics and $partial are partly annotated"
}

# Constraints
# The hand-off constraints stand alone, so the clock arrival helpers of the sign-off command are
# sourced here for the latencies below.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach sdc $sdc_files {
    quiet "reading $sdc" read_sdc $sdc
}
set_propagated_clock [all_clocks]

puts "flat timing of ems at $corner, [llength [get_cells -hierarchical *]] cells"
puts "top: $top_netlist, $top_spef"
puts "partitions: $port_netlist, $port_spef"
puts "constraints: [join $sdc_files {, }]"
if {$top_estimated} {
    puts "NOTE the top's parasitics are placement estimates, not extraction, so every figure below is an estimate"
}

# Latencies
# Each register's latency is midway between its early and late arrival, as the port budgets count it.
# The banks hang on the register tree but are no registers, so they are listed on their own.
set latencies [::clock_arrival::latencies]
proc register_latencies {clock {banks 0}} {
    global latencies
    set found {}
    if {![dict exists $latencies $clock]} {
        return $found
    }
    dict for {pin corners} [dict get $latencies $clock] {
        if {[dict size $corners] != 1} {
            stop "[get_full_name $pin] has latencies at [dict size $corners] corners"
        }
        set cell [$pin instance]
        if {([get_property $cell ref_name] eq "fakeram_256x128") != $banks} {
            continue
        }
        dict set found [get_full_name $cell] [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    return $found
}

proc summary {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# The register with the lowest or highest latency
proc extreme {latencies order} {
    return [lindex [lsort -real -stride 2 -index 1 -$order $latencies] 0]
}

# core_clk insertion and skew
set core [register_latencies core_clk]
if {[dict size $core] == 0} {
    stop "core_clk reaches no register"
}
set top_values {}
set port_values {}
dict for {name latency} $core {
    if {[string match u_port* $name]} {
        lappend port_values $latency
    } else {
        lappend top_values $latency
    }
}
if {![llength $top_values] || ![llength $port_values]} {
    stop "core_clk reaches [llength $top_values] registers at the top and [llength $port_values] in the partitions"
}
lassign [summary [dict values $core]] flat_min flat_mean flat_max
lassign [summary $top_values] top_min top_mean top_max
lassign [summary $port_values] port_min port_mean port_max
set banks [register_latencies core_clk 1]
if {[dict size $banks] != 16} {
    stop "core_clk reaches [dict size $banks] bank clock pins, expected 16"
}
lassign [summary [dict values $banks]] bank_min bank_mean bank_max
puts [format "core_clk top insertion min %.1f mean %.1f max %.1f ps over %d registers" $top_min $top_mean $top_max [llength $top_values]]
puts [format "core_clk banks min %.1f mean %.1f max %.1f ps over 16 clock pins" $bank_min $bank_mean $bank_max]
puts [format "core_clk partitions insertion min %.1f mean %.1f max %.1f ps over %d registers" $port_min $port_mean $port_max [llength $port_values]]

# The routed partition alone, for comparison
set channel [open $port_clock_report]
set text [read $channel]
close $channel
if {![regexp "core_clk $corner insertion min (\\S+) mean (\\S+) max (\\S+) ps over (\\d+) registers" $text -> alone_min alone_mean alone_max alone_count]} {
    stop "$port_clock_report gives no core_clk insertion at $corner"
}
if {$alone_count * 8 != [llength $port_values]} {
    stop "the partition alone has $alone_count core_clk registers, the eight copies [llength $port_values]"
}
puts [format "core_clk partition alone min %s mean %s max %s ps, so its clock pins sit %.1f ps in on average" \
    $alone_min $alone_mean $alone_max [expr {$port_mean - $alone_mean}]]

verdict [expr {$flat_max <= $core_insertion_limit}] "core_clk insertion" [format \
    "min %.1f mean %.1f max %.1f ps over %d registers, limit %.0f" $flat_min $flat_mean $flat_max [dict size $core] $core_insertion_limit]
verdict [expr {$flat_max - $flat_min <= $core_skew_limit}] "core_clk skew across the levels" [format \
    "%.1f ps from %s to %s, limit %.0f" [expr {$flat_max - $flat_min}] [extreme $core increasing] \
    [extreme $core decreasing] $core_skew_limit]

# Registers on port paths
# A register is on a port path when it launches to or captures from a block port other than the
# clocks, resets, scan controls and lanes, or a partition pin other than those. At a partition pin
# the registers on its far side are counted as well as those on its own.
set skip {^(core_clk|ring_clk|scan_clk|rx_|core_rst_n|ring_rst_n|rx_rst_n|scan_)}
set port_registers {}

set flops {}
foreach cell [all_registers -edge_triggered] {
    dict set flops [get_full_name $cell] 1
}

proc add_registers {pins {outside ""}} {
    global flops
    upvar port_registers port_registers
    foreach pin $pins {
        if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name]} {
            continue
        }
        if {$outside ne "" && [string match $outside/* $name]} {
            continue
        }
        if {[dict exists $flops $name]} {
            dict set port_registers $name 1
        }
    }
}

set block_inputs {}
foreach port [all_inputs] {
    if {![regexp $skip [get_full_name $port]]} {
        lappend block_inputs $port
    }
}
set block_outputs {}
foreach port [all_outputs] {
    if {![regexp $skip [get_full_name $port]]} {
        lappend block_outputs $port
    }
}
add_registers [get_fanout -from $block_inputs -endpoints_only -flat]
add_registers [get_fanin -to $block_outputs -startpoints_only -flat]

foreach partition $partitions {
    set drivers {}
    set loads {}
    foreach pin [get_pins $partition/*] {
        set port [string range [get_full_name $pin] [string length $partition/] end]
        if {[regexp $skip $port]} {
            continue
        }
        set net [get_nets -quiet $partition/$port]
        if {[llength $net] != 1 || [get_full_name $net] ne "$partition/$port"} {
            stop "$partition has no net inside for pin [get_full_name $pin]"
        }
        foreach leaf [get_pins -quiet -of_objects $net] {
            if {![string match $partition/* [get_full_name $leaf]]} {
                continue
            }
            if {[get_property $pin direction] eq "input" && [get_property $leaf direction] eq "input"} {
                lappend loads $leaf
            } elseif {[get_property $pin direction] eq "output" && [get_property $leaf direction] eq "output"} {
                lappend drivers $leaf
            }
        }
    }
    if {![llength $drivers] || ![llength $loads]} {
        stop "$partition has [llength $drivers] drivers and [llength $loads] loads at its pins"
    }
    add_registers $drivers
    add_registers [get_fanin -to $drivers -startpoints_only -flat]
    add_registers [get_fanout -from $drivers -endpoints_only -flat] $partition
    add_registers [get_fanin -to $loads -startpoints_only -flat] $partition
    add_registers [get_fanout -from $loads -endpoints_only -flat]
}

set worst 0.0
set worst_name ""
set counted {}
foreach name [dict keys $port_registers] {
    if {![dict exists $core $name]} {
        continue
    }
    dict incr counted [expr {[string match u_port* $name] ? "partitions" : "top"}]
    set offset [expr {[dict get $core $name] - $flat_mean}]
    if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
    }
}
foreach level {top partitions} {
    if {![dict exists $counted $level]} {
        stop "found no core_clk register on a port path in the $level"
    }
}
verdict [expr {abs($worst) <= $port_register_spread}] "core_clk port registers around the flat mean" [format \
    "%d at the top and %d in the partitions, farthest %+.1f ps (%s) from %.1f ps, limit %.0f" \
    [dict get $counted top] [dict get $counted partitions] $worst $worst_name $flat_mean $port_register_spread]

# Lanes
# Capture slack is the worst of each capture edge, and the clock-to-data figure is the capture
# clock's latency less the data's delay from its pin, spread over the lane's capture flops.
proc stage_count {path} {
    set count 0
    foreach pin [$path pins] {
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            incr count
        }
    }
    return $count
}

# Slack with the depth-based derate in place of the flat one. Setup takes the data late and the
# capture clock early, hold the reverse. A path of wire alone counts as one stage.
proc depth_slack {side slack data data_stages clock clock_stages} {
    global flat_derate depth_sigma depth_k
    set sign [expr {$side eq "max" ? 1 : -1}]
    set data_derate [expr {$depth_k * $depth_sigma / sqrt(max(1, $data_stages))}]
    set clock_derate [expr {$depth_k * $depth_sigma / sqrt(max(1, $clock_stages))}]
    set data_change [expr {$data / (1 + $sign * $flat_derate) * (1 + $sign * $data_derate) - $data}]
    set clock_change [expr {$clock / (1 - $sign * $flat_derate) * (1 - $sign * $clock_derate) - $clock}]
    return [expr {$slack - $sign * $data_change + $sign * $clock_change}]
}

proc span {values} {
    return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set capture_rows {max {} min {}}
set budget_rows {}
set failed_lanes {}
foreach lane {0 1 2 3 4 5 6 7} {
    set clock rx_clk$lane
    set misses {}
    set lane_latencies [register_latencies $clock]
    if {![dict size $lane_latencies]} {
        verdict 0 "$clock insertion" "reaches no register"
        set insertion "none"
        lappend misses insertion
    } else {
        lassign [summary [dict values $lane_latencies]] low mean high
        if {![verdict [expr {$high <= $lane_insertion_limit}] "$clock insertion" [format \
            "min %.1f mean %.1f max %.1f ps over %d registers, limit %.0f" $low $mean $high [dict size $lane_latencies] $lane_insertion_limit]]} {
            lappend misses insertion
        }
        set insertion [format "%.1f" $high]
    }

    set lane_ports [get_ports "rx_data$lane\[*\] rx_valid$lane"]
    set capture [get_fanout -from $lane_ports -endpoints_only -flat]
    if {[llength $capture] != 2 * [llength $lane_ports]} {
        verdict 0 "lane $lane capture" "[llength $capture] capture flops for [llength $lane_ports] pins, expected two each"
        lappend failed_lanes $lane
        lappend budget_rows [list $lane - - $insertion "fails: [llength $capture] capture flops"]
        continue
    }
    set spreads {}
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]

        # A path end lasts only until the next search, so each is read out at once.
        set values {}
        set ends {}
        foreach pin $capture {
            set end [lindex [find_timing_paths -from $lane_ports -to $pin -path_delay $side] 0]
            if {$end eq "" || [$end is_unconstrained]} {
                stop "no $side path from lane $lane to [get_full_name $pin]"
            }
            set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
            set clock_delay [expr {[$end target_clk_delay] * 1e12}]
            set data [expr {([[$end path] arrival] - [[[$end path] start_path] arrival]) * 1e12}]
            lappend values [expr {$clock_delay - $data}]
            dict lappend ends $edge [list [expr {[$end slack] * 1e12}] $clock_delay $data \
                [stage_count [$end path]] [stage_count [$end target_clk_path]]]
        }
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        if {![verdict [expr {$spread <= $lane_skew_budget}] "lane $lane clock-to-data spread, $check" [format \
            "clock less data %s, spread %.1f ps over %d capture flops, budget %.0f" \
            [span $values] $spread [llength $values] $lane_skew_budget]]} {
            lappend misses "$check spread"
        }
        dict set spreads $side [format "%.1f" $spread]

        foreach edge {rise fall} {
            if {![dict exists $ends $edge]} {
                verdict 0 "lane $lane $check at the $edge edge" "no capture flop on this edge"
                lappend misses "$check $edge"
                continue
            }
            set found [lsort -real -index 0 [dict get $ends $edge]]
            lassign [lindex $found 0] slack clock_delay data data_stages clock_stages
            if {![verdict [expr {$slack >= 0}] "lane $lane $check at the $edge edge" [format "slack %+.1f ps" $slack]]} {
                lappend misses "$check $edge"
            }
            set depth [depth_slack $side $slack $data $data_stages $clock_delay $clock_stages]
            set clocks [lmap item $found {lindex $item 1}]
            set datas [lmap item $found {lindex $item 2}]
            dict lappend capture_rows $side [list $lane $edge [llength $found] [format "%+.1f" $slack] \
                [span $clocks] [span $datas] [span [lmap clock_delay $clocks data $datas {expr {$clock_delay - $data}}]] \
                "$data_stages / $clock_stages" [format "%+.1f" $depth] [format "%.1f" [expr {max(0.0, $slack - $depth)}]]]
        }
    }
    if {[llength $misses]} {
        lappend failed_lanes $lane
    }
    lappend budget_rows [list $lane [dict get $spreads max] [dict get $spreads min] $insertion \
        [expr {[llength $misses] ? "fails: [join $misses {, }]" : "within budget"}]]
}

# Lane report
# A reStructuredText section of this corner, for make to put together with the other corner's.
proc rst_table {header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines {}
    foreach row [concat [list $header] $rows] {
        lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
    }
    return [join [concat [list $rule [lindex $lines 0] $rule] [lrange $lines 1 end] [list $rule]] \n]
}

if {$lane_table ne ""} {
    set title "$corner corner"
    set text [list $title [string repeat - [string length $title]] ""]
    lappend text "Top: $top_netlist and $top_spef. Partitions: $port_netlist and $port_spef." ""
    if {$top_estimated} {
        lappend text "The top's parasitics are placement estimates, not extraction, so every figure below is an estimate." ""
    }
    lappend text "Times are in ps. Clock is the capture clock's arrival at the flops' clock pins and data the delay\
        from the lane's pins to their D pins, each from the lowest to the highest over the flops of that edge.\
        Stages (data / clock), the depth-based slack and what the flat derate leaves uncovered belong to\
        the edge's worst path. The depth-based derate is 3 x 5% over the square root of the stages\
        (Flat and depth-based derating on short and long paths, worked example), in place of the flat 5%\
        of the constraints, and judges nothing." ""
    set header {Lane Edge Flops Slack Clock Data "Clock less data" Stages "Depth-based slack" Uncovered}
    foreach side {max min} check {Setup Hold} {
        lappend text "$check:" "" [rst_table $header [dict get $capture_rows $side]] ""
    }
    lappend text "Budgets: the clock-to-data spread over all capture flops of the lane, at most\
        [format %.0f $lane_skew_budget] ps on either side, and the latest rx_clk register, at most\
        [format %.0f $lane_insertion_limit] ps." ""
    lappend text [rst_table {Lane "Spread, setup" "Spread, hold" "rx_clk insertion" Result} $budget_rows] ""
    set channel [open $lane_table w]
    puts $channel [join $text \n]
    close $channel
}
if {[llength $failed_lanes]} {
    puts "LANES FAIL at $corner: lanes [join $failed_lanes {, }] out of budget"
} else {
    puts "LANES PASS at $corner: all eight lanes within budget"
}

# Worst slack by capture clock
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_full_name $clock}]] {
    foreach side {max min} {
        set ends [find_timing_paths -to [get_clocks $clock] -path_delay $side -sort_by_slack -group_path_count 1]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {![llength $ends]} {
            verdict 0 "$clock $check" "no constrained path"
            continue
        }
        set end [lindex $ends 0]
        set value [expr {[$end slack] * 1e12}]
        set start [get_full_name [[[$end path] start_path] pin]]
        verdict [expr {$value >= 0}] "$clock $check" [format "worst slack %+.1f ps from %s to %s" $value $start [get_full_name [$end pin]]]
    }
}

if {$failures} {
    puts "FLAT TIMING FAIL at $corner: $failures items"
    exit 1
}
puts "FLAT TIMING PASS at $corner"
exit 0
