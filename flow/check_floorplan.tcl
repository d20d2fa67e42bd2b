# Floorplan and scan check of a placed level against its flow settings
source flow/common.tcl
source $::env(FLOORPLAN_SETTINGS)
set_thread_count $thread_count
if {![info exists first_chain]} {
    set first_chain 0
}

set passed 0
set failed 0
proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

read_db $::env(FLOORPLAN_ODB)
read_libraries SS
read_sdc constraints/${design}_func.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Utilization: cells, taps and macros over the core
if {[info exists utilization]} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set used [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
    verdict [expr {$used >= $utilization - $utilization_tolerance && $used <= $placed_utilization_limit}] utilization \
        [format "%.3f, sized at %.2f and allowed up to %.2f once placed" $used $utilization $placed_utilization_limit]
}

# SLVT share of the cells, taps and fill aside
if {[info exists slvt_limit]} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    verdict [expr {$slvt <= $slvt_limit * $cells}] slvt [format "%d of %d cells (%.1f%%), allowed %.0f%%" \
        $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
}

# Routing layers: the settings against the specification's limits, and no pin above the top layer
set limits_file signoff/${design}.limits.toml
set channel [open $limits_file]
set limits [read $channel]
close $channel
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer
verdict [expr {$top_routing_layer eq $limit_layer}] routing_layer "the flow routes up to $top_routing_layer, the limit is $limit_layer"
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    set level [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $level} {
                lappend high [$bterm getName]
            }
        }
    }
}
verdict [expr {![llength $high]}] pin_layers "[llength $high] pins above their top layer [lrange $high 0 4]"

# Supply pins on the layer where the level above lands its straps
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend supply_pins [[$box getTechLayer] getName]
                }
            }
        }
    }
}
set supply_layers [lsort -unique $supply_pins]
verdict [expr {$supply_layers eq [list $supply_pin_layer]}] supply_pins \
    "[llength $supply_pins] supply pin shapes on [join $supply_layers {, }], expected $supply_pin_layer"

# Pin sides
proc pin_box {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {side patterns} $pin_sides {
    set wrong {}
    set count 0
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set bterm [$block findBTerm [get_full_name $port]]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            incr count
            lassign [pin_box $bterm] x0 y0 x1 y1
            switch $side {
                north {set on [expr {$y1 == [$die yMax]}]}
                south {set on [expr {$y0 == [$die yMin]}]}
                west {set on [expr {$x0 == [$die xMin]}]}
                east {set on [expr {$x1 == [$die xMax]}]}
                default {
                    if {![info exists side_edges] || ![dict exists $side_edges $side]} {
                        set on 0
                    } else {
                        lassign [dict get $side_edges $side] ex0 ey0 ex1 ey1
                        set on [expr {$x1 >= [ord::microns_to_dbu $ex0] && $x0 <= [ord::microns_to_dbu $ex1]
                            && $y1 >= [ord::microns_to_dbu $ey0] && $y0 <= [ord::microns_to_dbu $ey1]}]
                    }
                }
            }
            if {!$on} {
                lappend wrong [$bterm getName]
            }
        }
    }
    verdict [expr {$count && ![llength $wrong]}] pins/$side "$count pins, [llength $wrong] off the $side edge [lrange $wrong 0 4]"
}

# Clock pin at the centre of its edge
if {[info exists centred_pins]} {
    lassign $centred_pins clock_pin clock_side
    lassign [pin_box [$block findBTerm $clock_pin]] x0 y0 x1 y1
    if {$clock_side in {north south}} {
        set offset [expr {abs($x0 + $x1 - [$die xMin] - [$die xMax]) / 2}]
    } else {
        set offset [expr {abs($y0 + $y1 - [$die yMin] - [$die yMax]) / 2}]
    }
    verdict [expr {[microns $offset] <= 1.0}] pins/centre "$clock_pin is [format %.2f [microns $offset]] um from the centre of its edge"
}

# Lane clock among its data pins
if {[info exists lane_clock]} {
    set xs {}
    foreach port [get_ports $lane_data] {
        lassign [pin_box [$block findBTerm [get_full_name $port]]] x0
        lappend xs $x0
    }
    lassign [pin_box [$block findBTerm $lane_clock]] clock_x
    set inside [expr {$clock_x > [tcl::mathfunc::min {*}$xs] && $clock_x < [tcl::mathfunc::max {*}$xs]}]
    verdict $inside pins/lane_clock "$lane_clock lies among the [llength $xs] lane data pins"
}

# Lane capture cluster right behind the lane pins
if {[info exists lane_cluster_width]} {
    set region [$block findRegion lane_capture]
    set capture [get_cells -of_objects [get_fanout -from [get_ports $lane_data] -endpoints_only -flat]]
    set outside {}
    if {$region eq "NULL"} {
        set outside $capture
    } else {
        set box [lindex [$region getBoundaries] 0]
        foreach cell $capture {
            set cell_box [[sta::sta_to_db_inst $cell] getBBox]
            if {[$cell_box xMin] < [$box xMin] || [$cell_box xMax] > [$box xMax]
                || [$cell_box yMin] < [$box yMin] || [$cell_box yMax] > [$box yMax]} {
                lappend outside [get_full_name $cell]
            }
        }
    }
    verdict [expr {[llength $capture] && ![llength $outside]}] pins/lane_cluster \
        "[llength $capture] capture flops, [llength $outside] outside the box behind the lane pins [lrange $outside 0 4]"
}

# Keep-outs: no cell within the halo around each macro of the listed masters
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
dict for {master halo} $keep_outs {
    lassign $halo halo_x halo_y
    set intruders {}
    set count 0
    foreach macro $macros {
        if {[[$macro getMaster] getName] ne $master} continue
        incr count
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}]
        set y0 [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}]
        set x1 [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}]
        set y1 [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                lappend intruders [$inst getName]
            }
        }
    }
    verdict [expr {$count && ![llength $intruders]}] keep_out/$master "$count macros, [llength $intruders] cells inside their halo [lrange $intruders 0 4]"
}

# Macro orientation
set unlisted {}
foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {![dict exists $macro_orientations $master]} {
        lappend unlisted [$macro getName]
    }
}
verdict [expr {![llength $unlisted]}] macros/listed "[llength $macros] macros, [llength $unlisted] of masters with no orientation rule [lrange $unlisted 0 4]"
dict for {master allowed} $macro_orientations {
    set wrong {}
    set count 0
    foreach macro $macros {
        if {[[$macro getMaster] getName] ne $master} continue
        incr count
        if {[$macro getOrient] ni $allowed} {
            lappend wrong "[$macro getName] [$macro getOrient]"
        }
    }
    verdict [expr {$count && ![llength $wrong]}] macros/$master "$count placed, [llength $wrong] not in [join $allowed /] [lrange $wrong 0 4]"
}

# Channels between the partitions, where the level places them in a row
if {[info exists port_channel_limit]} {
    set boxes {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "ems_port"} {
            set box [$macro getBBox]
            lappend boxes [list [microns [$box xMin]] [microns [$box xMax]]]
        }
    }
    set boxes [lsort -real -index 0 $boxes]
    set widest 0.0
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set widest [expr {max($widest, [lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1])}]
    }
    verdict [expr {[llength $boxes] > 1 && $widest <= $port_channel_limit + 1e-6}] channels \
        "[llength $boxes] partitions, widest channel [format %.3f $widest] um, limit $port_channel_limit um"
}

# Scan chains, traced through buffers and inverters from scan_in to scan_out
set flop_domain {}
foreach clock [lsort -unique $chain_clocks] {
    foreach edge {rise fall} {
        foreach register [all_registers -${edge}_clock $clock -edge_triggered] {
            set inst [sta::sta_to_db_inst $register]
            if {[$inst findITerm SI] ne "NULL"} {
                dict set flop_domain $inst [list $clock $edge]
            }
        }
    }
}

proc repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Loads of a net, with repeaters looked through
proc sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend found [list iterm $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [list bterm $bterm]
        }
    }
    return $found
}

# A synchronizer's first stage takes its D from a flop of the other domain or from an input port,
# through repeaters at most.
proc first_stage {inst clock} {
    global flop_domain
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [llength [$net getBTerms]]
        }
        set source [$driver getInst]
        if {![repeater $source]} {
            return [expr {[dict exists $flop_domain $source] && [lindex [dict get $flop_domain $source] 0] ne $clock}]
        }
        set net "NULL"
        foreach input [$source getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return 0
}

set stitched 0
set chained {}
set lengths {}
foreach clock $chain_clocks {
    set index [expr {$first_chain + [llength $lengths]}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set end ""
    set trouble ""
    while {$trouble eq "" && $end eq ""} {
        set next {}
        foreach item [sinks $net] {
            lassign $item kind sink
            if {$kind eq "bterm"} {
                if {[$sink getName] eq "scan_out\[$index\]"} {
                    set end $sink
                }
            } elseif {[[$sink getMTerm] getName] eq "SI"} {
                lappend next [$sink getInst]
            }
        }
        if {$end ne ""} break
        if {[llength $next] != 1} {
            set trouble "[llength $next] scan inputs follow [expr {[llength $chain] ? [[lindex $chain end] getName] : "scan_in\[$index\]"}]"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $chained $flop]} {
            set trouble "[$flop getName] is in two chains"
            break
        }
        dict set chained $flop $index
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths [llength $chain]
    if {![llength $chain]} {
        continue
    }
    incr stitched

    set foreign {}
    set edges {}
    foreach flop $chain {
        set domain [expr {[dict exists $flop_domain $flop] ? [dict get $flop_domain $flop] : {none none}}]
        if {[lindex $domain 0] ne $clock} {
            lappend foreign [$flop getName]
        }
        lappend edges [lindex $domain 1]
    }
    set first_rise [lsearch -exact $edges rise]
    set falling_first [expr {$first_rise < 0 || [lsearch -exact [lrange $edges $first_rise end] fall] < 0}]
    set first_stage [first_stage [lindex $chain end] $clock]
    verdict [expr {$trouble eq "" && ![llength $foreign] && $falling_first && !$first_stage}] chain/$index \
        "[llength $chain] flops in $clock, [llength $foreign] of another clock, falling edge first: [expr {$falling_first ? yes : no}], ends on a synchronizer's first stage: [expr {$first_stage ? yes : no}] $trouble"
}

if {$stitched} {
    set loose [expr {[dict size $flop_domain] - [dict size $chained]}]
    verdict [expr {$loose == 0}] chains/coverage "[dict size $chained] of [dict size $flop_domain] scan flops are on a chain"
    # A clock whose flops all fit in one chain shorter than the rest cannot be balanced without
    # mixing domains. It only ends its shift early, so it stays out of the comparison.
    set longest [tcl::mathfunc::max {*}$lengths]
    set balanced {}
    set whole {}
    foreach clock $chain_clocks length $lengths {
        if {[llength [lsearch -all -exact $chain_clocks $clock]] == 1 && $length < (1.0 - $chain_balance) * $longest} {
            lappend whole "$clock $length"
        } else {
            lappend balanced $length
        }
    }
    set shortest [tcl::mathfunc::min {*}$balanced]
    set spread [expr {double($longest - $shortest) / $longest}]
    verdict [expr {$spread <= $chain_balance}] chains/balance \
        [format "lengths %s differ by %.1f%%, allowed %.0f%%, shorter whole domains: %s" [join $balanced /] \
        [expr {100 * $spread}] [expr {100 * $chain_balance}] [expr {[llength $whole] ? [join $whole ", "] : "none"}]]
} else {
    puts "NOTE chains: none is stitched yet"
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
