# ems_port clock trees, then setup and hold repair at both corners
source flow/common.tcl
source flow/ems_port/settings.tcl
source flow/ems_port/reports.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set reports $build_dir/reports
file mkdir $reports
set_thread_count $thread_count

read_db $build_dir/place.odb
source flow/ems_port/corners.tcl
set_dont_use $placement_dont_use
read_constraints constraints/ems_port_func.sdc
set_layers $top_routing_layer
# Clock nets route on M4 to M6, so they are estimated with M5's resistance rather than the platform's
# average of 51 ohm/um, which would make the tree builder stack needless buffers.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]

# Lane clock mux
# The mux's test input hangs on core_clk. Left there, the tree builder grows the lane tree as a branch
# of core_clk, where the functional case analysis hides it from latency balancing. The input is
# lifted while the core tree is built.
set test_inputs {}
foreach iterm [$core_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend test_inputs $iterm
    }
}
if {[llength $test_inputs] != 1} {
    error "expected one combinational load on core_clk (the lane clock mux), found [llength $test_inputs]"
}
set test_input [lindex $test_inputs 0]
$test_input disconnect

# Clock gates at the leaves
# Synthesis gives each enable one gate for all its registers, and the tree builder then grows a
# two-level tree below it. The gate then sits two levels above the mean arrival, and its enable
# loses those levels (about 140 ps at SS) from the cycle. Each gate is cloned instead, one copy for
# each cluster of at most gate_cluster registers, and each copy drives its cluster directly.
# A cluster wider than extent (half perimeter, um) is halved again, since a few registers of one
# gate can lie far from the rest.
proc split_sinks {sinks parts {extent 0}} {
    set xs {}
    set ys {}
    set keyed {}
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $sink]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$parts <= 1} {
        if {$extent == 0 || [llength $sinks] == 1 || [ord::dbu_to_microns [expr {$width + $height}]] <= $extent} {
            return [list $sinks]
        }
        set parts 2
    }
    set axis [expr {$width > $height ? 0 : 1}]
    set sorted [lmap item [lsort -integer -index $axis $keyed] {lindex $item 2}]
    set low [expr {$parts / 2}]
    set cut [expr {int(round(double([llength $sinks]) * $low / $parts))}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low $extent] \
        [split_sinks [lrange $sorted $cut end] [expr {$parts - $low}] $extent]]
}

set gate_cluster 20
set gate_extent 25.0
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# The gates that hv_ready enables take the SLVT cell, whose setup at SS is about 8 ps shorter. The
# input's budget counts from the mean arrival, some 50 ps after a copy's clock pin, and its path to
# the skid-buffer gates' enables was the partition's worst (-0.1 ps at SS, run ems_port_cfg_04)
# and, flat at the top, the design's (-6.4 ps at SS, run ems_signoff_07).
set fast_gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set fast_gates {}
foreach pin [get_fanout -from [get_ports hv_ready] -flat -endpoints_only] {
    if {[string match */ENA [get_full_name $pin]]} {
        dict set fast_gates [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
}
if {![dict size $fast_gates]} {
    error "hv_ready reaches no clock gate enable"
}
puts "clock gates enabled by hv_ready, on the SLVT cell: [lsort [lmap gate [dict keys $fast_gates] {$gate getName}]]"

set clones 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set master $gate_master
    if {[dict exists $fast_gates $gate]} {
        set master $fast_gate_master
    }
    $gate swapMaster $master
    set parts [expr {int(ceil(double([llength $sinks]) / $gate_cluster))}]
    set index 0
    foreach cluster [split_sinks $sinks $parts $gate_extent] {
        if {$index == 0} {
            set copy $gate
            set net $gated_net
        } else {
            set copy [odb::dbInst_create $block $master "[$gate getName]_leaf$index"]
            set net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
            $net setSigType CLOCK
            foreach pin {CLK ENA} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $cluster {
                $sink disconnect
                $sink connect $net
            }
            incr clones
        }
        # Each copy takes its test enable from the scan enable net of its own registers, which the
        # scan enable's tree already brings to the cluster.
        set test_enable [$copy findITerm SE]
        $test_enable disconnect
        $test_enable connect [[[[lindex $cluster 0] getInst] findITerm SE] getNet]
        set x 0
        set y 0
        foreach sink $cluster {
            lassign [[$sink getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        $copy setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "clock gates: [llength $gates] cloned into [expr {[llength $gates] + $clones}]"
set fast_copies 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $fast_gate_master} {
        incr fast_copies
    }
}
if {$fast_copies <= [dict size $fast_gates]} {
    error "only $fast_copies clock gates are on the SLVT cell, for [dict size $fast_gates] gates that hv_ready enables"
}
puts "clock gates on the SLVT cell, copies included: $fast_copies"
detailed_placement

# Core tree
# Only the core clock's root net is built, with the gates as sinks, so nothing is stacked below a gate.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -dont_use_dummy_load -clk_nets [list [$core_net getName]]

# The mux's test input goes back on the clock pin's net. Its gate sits by the pin and drives the
# long way south, and both mux gates are upsized for that, since in shift they add to the lane's delay.
$test_input connect $core_net
set test_gate [$test_input getInst]
$test_gate swapMaster [$db findMaster AND2x6_ASAP7_75t_L]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$test_gate setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [ord::microns_to_dbu 1.0]}]
set lane_mux [[lindex [[[$block findBTerm rx_clk] getNet] getITerms] 0] getInst]
$lane_mux swapMaster [$db findMaster AO21x2_ASAP7_75t_L]
set lane_root [[$lane_mux findITerm Y] getNet]

# Lane tree
# The lane tree is built here, two levels deep: drivers below the mux, then the FIFO gates and the
# leaf buffers. In shift the lane is clocked from core_clk through the mux and the long wire, so it
# trails the core flops, and a shallow lane tree keeps that lag and the shift hold repair small.
# The capture flops share one leaf right behind the lane pins. The lane's enables and its reset
# synchronizer feed them and ride on the same leaf, since a skew between them would put hold
# buffers into the lane's data paths.
proc clock_buffer {name master sinks} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        $sink disconnect
        $sink connect $net
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set lane_registers {}
foreach cell [all_registers -clock $lane_clock -edge_triggered] {
    dict set lane_registers [get_full_name $cell] 1
}
set members {}
set frontier [get_cells -of_objects [get_fanout -from [get_ports $lane_data] -endpoints_only -flat]]
while {[llength $frontier]} {
    set found {}
    foreach cell $frontier {
        dict set members [get_full_name $cell] $cell
    }
    foreach cell $frontier {
        foreach pin [get_fanin -to [get_pins [get_full_name $cell]/D] -startpoints_only -flat] {
            set source [get_cells -quiet -of_objects $pin]
            if {$source ne "" && [dict exists $lane_registers [get_full_name $source]]
                && ![dict exists $members [get_full_name $source]]} {
                lappend found $source
            }
        }
    }
    set frontier [lsort -unique $found]
}
set capture {}
foreach cell [dict values $members] {
    dict set capture [sta::sta_to_db_inst $cell] 1
}

set capture_pins {}
set other_pins {}
set gate_pins {}
foreach iterm [$lane_root getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_pins $iterm
    } elseif {[dict exists $capture $inst]} {
        lappend capture_pins $iterm
    } else {
        lappend other_pins $iterm
    }
}
set leaf_inputs [list [[clock_buffer lane_capture_leaf BUFx24_ASAP7_75t_L $capture_pins] findITerm A]]
set index 0
foreach cluster [split_sinks $other_pins [expr {int(ceil(double([llength $other_pins]) / $gate_cluster))}]] {
    lappend leaf_inputs [[clock_buffer lane_leaf[incr index] BUFx8_ASAP7_75t_L $cluster] findITerm A]
}
set lane_drivers 4
set index 0
foreach group [split_sinks [concat $gate_pins $leaf_inputs] $lane_drivers] {
    [[clock_buffer lane_drive[incr index] BUFx16f_ASAP7_75t_L $group] findITerm A] connect $lane_root
}
puts "lane tree: [llength $capture_pins] capture flops on one leaf, [llength $other_pins] flops on [expr {[llength $leaf_inputs] - 1}] leaves, [llength $gate_pins] gates, $lane_drivers drivers"
detailed_placement

# Scan order by clock leaf
# Neighbours in a chain that sit on different leaves lose their skew from the scan input's hold,
# which then needs a buffer on nearly every scan input. Each chain keeps its flops, its last flop
# and its falling-edge flops first, and is reordered so that the flops of one leaf follow one
# another, leaves in serpentine order.
proc scan_source {flop} {
    set net [[$flop findITerm SI] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            return $inst
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc serpentine_order {locations} {
    set keyed {}
    dict for {item location} $locations {
        lassign $location x y
        set band [expr {int([ord::dbu_to_microns $y] / (10 * $::row_height))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set next {}
set heads {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set source [scan_source $inst]
    if {$source eq ""} {
        lappend heads $inst
    } else {
        dict set next $source $inst
    }
}
if {[llength $heads] != [llength $chain_clocks]} {
    error "found [llength $heads] scan chain heads, expected [llength $chain_clocks]"
}
set chains {}
foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
        lappend chain [dict get $next [lindex $chain end]]
    }
    lappend chains $chain
}

set rewired 0
foreach chain $chains {
    set scan_net [[[lindex $chain 0] findITerm SI] getNet]
    set last [lindex $chain end]
    set order {}
    foreach edge {SDFL SDFH} {
        set leaves {}
        foreach flop [lrange $chain 0 end-1] {
            if {[string match $edge* [[$flop getMaster] getName]]} {
                dict lappend leaves [[$flop findITerm CLK] getNet] $flop
            }
        }
        set centres {}
        dict for {net flops} $leaves {
            set x 0
            set y 0
            foreach flop $flops {
                lassign [$flop getLocation] flop_x flop_y
                incr x $flop_x
                incr y $flop_y
            }
            dict set centres $net [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
        }
        foreach leaf [serpentine_order $centres] {
            set locations {}
            foreach flop [dict get $leaves $leaf] {
                dict set locations $flop [$flop getLocation]
            }
            lappend order {*}[serpentine_order $locations]
        }
    }
    lappend order $last
    set previous $scan_net
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
            incr rewired
        }
        set previous [[$flop findITerm QN] getNet]
    }
}

# Buffers that served only the old order
set removed 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
    }
}
puts "scan order: [llength $chains] chains, $rewired scan inputs rewired, $removed buffers removed"

# Electrical repair
# The gate copies load their enables. The scan controls are freed while their trees grow, as at placement.
# Extraction read the slew on some enables of the gate copies up to 13% over the limit, where placement
# parasitics had them within it, hence the margin. The fanout limit holds for this repair only: the
# estimate misjudges nets of 80 and more loads, such as the scan enable's leaves.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# Port budgets follow the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/ems_port_func.sdc
write_clock_report $reports/cts_clock_before_repair.txt

# Repair at both corners
# Hold gets a margin because flat timing at the top reads hold inside the block 4 to 6 ps worse.
# Most hold endpoints are scan inputs, which a 20 ps margin would give a buffer each.
set hold_margin 10
# Setup keeps a margin for routing.
set setup_margin 15
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# Reports
estimate_parasitics -placement
write_clock_report $reports/cts_clock.txt
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/cts_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
write_metrics $reports/cts_metrics.txt

write_db $build_dir/cts.odb
