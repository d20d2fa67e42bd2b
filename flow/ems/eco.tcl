# ems timing ECO on the routed database, in one mode: repair on extracted parasitics, then route
# what changed. ECO_MODE=func repairs setup, hold and slew in the functional mode on route.odb,
# routes the whole top again globally, repairs once more on that global route, keeping it up to date
# incrementally, and writes eco_groute.odb, which eco_route.tcl routes in detail into eco_route.odb. Three
# small rounds follow on that route, each routing only what it changes: ECO_MODE=post_clock moves a
# leaf buffer far from its one sink beside it, rebuilds the level-5 cluster that the functional
# ECO's clock-pin slew buffers leave, and delays the level-4 subtrees listed as early, into
# eco_post_clock.odb; ECO_MODE=post_shift then repairs hold in the scan shift mode on the changed
# tree, into eco_post_shift.odb; ECO_MODE=post_func repairs setup by cell sizing only and hold in
# the functional mode, into eco.odb. The clock round comes first so that both hold repairs time its
# tree. One mode a session, since the two constraint files cannot be unloaded from each other.
# ECO_MODE=shift, a shift-mode hold repair on route.odb routed into eco_shift.odb, is no longer a
# stage of the build: its repair is the shift round's, and the functional ECO takes up every wire
# that it routed.
# Where a mode already meets its margins, or the settings hold the repair
# back, the database passes through unchanged.
source flow/common.tcl
source flow/ems/settings.tcl
source flow/ems/reports.tcl
source flow/ems/routing.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
source flow/ems/gate_libs.tcl
source flow/ems/gcell_overflow.tcl
source flow/ems/open_nets.tcl
set reports $build_dir/reports
file mkdir $reports
set_thread_count $thread_count

# The route stage after the functional ECO reads this note: a count of 0 passes the routed database
# through, anything else is a global route waiting for the detailed router.
proc write_eco_note {path changed} {
    set channel [open $path w]
    puts $channel "changed $changed"
    close $channel
}

# ECO settings
# On the unclean route the router's ECO pass did not keep to the nets that the shift ECO changed:
# it took up the whole top again, counted 3.47 million violations at 60% of its first pass and
# held 43 GB of the machine's 47 when it was stopped (run ems_route_05). Route 08 ended its 64
# passes with six markers, all at one cause on the notch's edge that the floorplan now removes,
# so the ECO stages repair and route the nets they change.
set eco_repair 1

# The router's last pass on the nets that the repair changes, and on markers near them
set eco_route_end_iter 15

set mode $::env(ECO_MODE)
switch $mode {
    shift {
        set source_db route
        set target_db eco_shift
        set sdc constraints/ems_shift.sdc
    }
    func {
        set source_db route
        set target_db eco_groute
        set sdc constraints/ems_func.sdc
    }
    post_shift {
        set source_db eco_post_clock
        set target_db eco_post_shift
        set sdc constraints/ems_shift.sdc
    }
    post_clock {
        set source_db eco_route
        set target_db eco_post_clock
        set sdc constraints/ems_func.sdc
    }
    post_func {
        set source_db eco_post_shift
        set target_db eco
        set sdc constraints/ems_func.sdc
    }
    default {
        error "ECO_MODE must be shift, func, post_shift, post_clock or post_func, not $mode"
    }
}
set timing_mode [expr {$mode in {shift post_shift} ? "shift" : "func"}]
# Only the functional ECO routes the whole top again; the others route what they change.
set full_route [expr {$mode eq "func"}]

read_db $build_dir/$source_db.odb
set_placement_padding -global -left $cell_padding -right $cell_padding
source flow/ems/corners.tcl
set_dont_use $placement_dont_use
set_layers $top_routing_layer
set_wire_rc -clock -layer M5
# As in the global route stage
set_global_routing_layer_adjustment M4-M7 0.0

# Extracted parasitics, as the final stage and sign-off read them
# Extraction drops the router's patches from the loaded database, and the router, run after it in
# the same session, met 1.4 million markers in its first pass (route 10, as in route 05). The
# routed database is therefore extracted in a session of its own.
exec env EXTRACT_DB=$build_dir/$source_db.odb EXTRACT_SPEF=$build_dir/${target_db}_before.spef \
    openroad -no_init -exit flow/ems/extract.tcl > $build_dir/logs/eco_${mode}_extract.log 2>@1
# The resizer estimates each net that it changes from placement, since the extracted parasitics of
# a changed net are dropped; without a source it timed the nets that it created without wire
# (EST-0027), and the functional ECO of route 10 closed at +5.0 ps by its own figures and read
# -956.1 ps once extracted. Estimating every net first sets that source, and read_spef then puts
# the extracted parasitics back on every net as routed.
# The estimate's wire is the platform's signal value made 1.3 times as long: on the seven nets of
# the two worst setup paths of route 10's clean route, the extracted wire capacitance was 1.15 to
# 1.43 times the placement estimate's (1.30 in all), and a repair that trusts the shorter wire
# fixes paths that the extraction then finds unfixed.
set wire_detour 1.3
set_wire_rc -signal -resistance [expr {3.23151e-02 * $wire_detour}] -capacitance [expr {1.73323e-01 * $wire_detour}]
estimate_parasitics -placement
read_spef $build_dir/${target_db}_before.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $sdc
write_metrics $reports/eco_${mode}_metrics_before.txt
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/eco_${mode}_setup_before_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_${mode}_hold_before_$corner.txt
}

# Margins (ps) kept over sign-off's zero. Flat timing reads hold a few ps worse than the top alone.
set setup_margin 5
set hold_margin 8
# The clock round repairs nothing: it only changes the clock tree below, so that the functional
# round after it repairs on the extracted route of the new tree.
set repairs [expr {$mode ne "post_clock"}]
set needed 0
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    if {$repairs && [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $hold_margin} {
        set needed 1
    }
}
# Shift runs at 100 MHz, so only its hold is repaired.
if {$repairs && $timing_mode eq "func" && [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]] < $setup_margin} {
    set needed 1
}
# Slew and capacitance on the routed nets. A long wire that the incremental global route took
# round a detour reached 464 ps of slew at a partition pin in route 10, and 73 pins were over the
# 320 ps limit at the end of the global-route stage.
set electrical 0
if {$timing_mode eq "func"} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set electrical [regexp {VIOLATED} [sta::redirect_string_end]]
    if {$electrical && $repairs} {
        set needed 1
    }
}
# A leaf buffer far from its one sink
# The tree builder can leave a leaf buffer with one register far from it, and the wire then sets
# the pin's slew: on the functional ECO's route (run ems_eco_03),
# return_path[7].u_return.read_select[0]_reg/CLK is the one sink of
# clknet_6_20__leaf_u_core_clock_mux.clk_out_regs, 102 um from its BUFx16f, and reads 65.7 ps at
# SS (61.22 ps at TT in sign-off, over its 60 ps). No other leaf buffer of that level is nearer
# than 92 um, so the pin cannot move to another leaf; instead the leaf buffer moves beside its sink
# and the long wire goes upstream, to its input, where no register's clock pin is. The register
# keeps about its latency. The functional round moves each leaf buffer with one sink whose slew at
# SS is over clock_pin_slew_limit (sign-off's limit, taken at the slower corner) and that is more than
# clock_leaf_distance um from it; the clock round makes the move, so that the functional round times
# it on the extracted route.
set clock_pin_slew_limit 60
set clock_leaf_distance 50
set clock_leaf_moves {}
if {$mode eq "post_clock"} {
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "no slew at [get_full_name $pin]"
        }
        if {$slew <= $clock_pin_slew_limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {![string match clknet_*__leaf_* [$net getName]] || [llength [$net getITerms]] != 2} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set buffer [$driver getInst]
            }
        }
        lassign [[$iterm getInst] getLocation] rx ry
        lassign [$buffer getLocation] bx by
        set distance [ord::dbu_to_microns [expr {abs($bx - $rx) + abs($by - $ry)}]]
        if {$distance > $clock_leaf_distance} {
            puts [format "eco %s: %s, %.1f ps at SS, the one sink of %s, %.1f um from %s; the buffer moves beside it" \
                $mode [get_full_name $pin] $slew [$net getName] $distance [$buffer getName]]
            lappend clock_leaf_moves [list $buffer $rx $ry]
        }
    }
    if {[llength $clock_leaf_moves]} {
        set needed 1
    }
}
# The level-5 cluster clknet_5_10_0
# The tree builder gave the level-5 buffer clkbuf_5_10_0 three registers 90 to 110 um east of it:
# bank_slot[13].u_bank.command_address[2]_reg, return_path[3].u_return.rsp_last_reg and
# return_path[7].u_return.read_select[0]_reg. The first two hang on one leaf buffer, clkbuf_6_21,
# through the BUFx8 clock-pin slew buffers of the functional ECO, 100 and 58 um from it, the third
# on a leaf buffer of its own 102 um away, which the rule above moves beside it. On the functional
# round's route (runs ems_eco_04, ems_signoff_05) the first two were the latest registers of the
# top: 533.8 and 509.8 ps at SS, late, against 392.1 to 481.4 ps for the others; they set the flat
# skew (107.3 ps against 100) and rsp_last's 47.0 ps from the flat mean (against 35). The leaf
# buffer between them adds a stage without sparing any wire, so the round takes it out and hangs
# the two slew buffers on the level-5 net, and moves the level-5 buffer, made a BUFx16f, two thirds
# of the way from its driver to the centroid of its three loads, so that the long wire is shared
# by the three (159.2, 159.4 um). Of five arrangements timed on placement estimates (run
# ems_eco_05), the same change with the buffer at (165, 165) um, near that point, took the three
# registers from 481.3, 471.1 and 444.2 ps to 456.8, 441.7 and 452.0 ps late at SS, and the other
# level-5 buffer on the same level-4 net 6.4 ps later. Routed and extracted in a first run, where
# one round made this change and then repaired: 533.8 to 495.8 ps, 509.8 to 458.5 ps and 459.4 to
# 480.5 ps; but the repair had timed the rewired clock nets without wire, and read_select[0]'s hold
# missed by 15.0 ps at FF. The change is therefore a round of its own, routed and extracted before
# the functional round repairs. It applies only to the cluster as the functional ECO's route has
# it, and says so when it finds another.
set cluster_fix 0
if {$mode eq "post_clock"} {
    set cluster_block [ord::get_db_block]
    set cluster_names {clkbuf_5_10_0_u_core_clock_mux.clk_out_regs clkbuf_6_21__f_u_core_clock_mux.clk_out_regs}
    set cluster_insts [lmap name $cluster_names {$cluster_block findInst $name}]
    if {"NULL" in $cluster_insts} {
        puts "eco $mode: the level-5 cluster clknet_5_10_0 is not the functional ECO's; no cluster change"
    } else {
        lassign $cluster_insts cluster_buffer cluster_leaf
        set leaf_net [[$cluster_leaf findITerm Y] getNet]
        set leaf_loads {}
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend leaf_loads [$iterm getInst]
            }
        }
        set leaf_load_names [lsort [lmap inst $leaf_loads {$inst getName}]]
        if {[llength $leaf_loads] != 2 || ![string match clock_slew_buffer_* [lindex $leaf_load_names 0]]
            || ![string match clock_slew_buffer_* [lindex $leaf_load_names 1]]} {
            puts "eco $mode: clkbuf_6_21 drives $leaf_load_names, not the two clock-pin slew buffers; no cluster change"
        } else {
            set cluster_fix 1
            set needed 1
        }
    }
}
# Early subtrees
# The tree builder can leave a whole level-4 subtree early against the flat mean, which only flat
# timing of the hand-off views shows. On ECO 05's route (run ems_signoff_06) the subtree of
# clkbuf_4_10_0, 158 registers of write port 2's input path (106 of them on port paths), read
# 392.1 to 417.2 ps at SS against a flat mean of 430.5 ps, and
# write_path[2].u_write_port.wi_context[18]_reg was 38.4 ps before the mean, where the
# specification allows 35. The clock round puts one buffer in front of each level-4 buffer listed
# here, beside it, and the subtree moves later as one; the shift and functional rounds after it
# repair hold and setup on the extracted route. Timed on ECO 05's extraction with the new net
# estimated (run ems_eco_06), a BUFx4f in front of clkbuf_4_10_0 took wi_context[18]'s clock
# 13.1 ps later at SS and 5.2 ps at FF, and a BUFx4 22.6 and 11.1 ps; the BUFx4f was enough and
# took the least hold. The list belongs to one tree: it is read from the routed timing of the tree
# that the clock tree stage builds. A name listed that the tree does not hold stops the round.
# The tree of run ems_cfg_02 (the mended partition), measured on its functional ECO's detailed
# route, extracted, with the top's clock report of the final stage (the partition's registers at
# its measured insertion from the pin): flat mean 473.0 ps at SS, and two level-4 subtrees of the
# write ports' input paths early beyond the 35 ps allowed, clkbuf_4_11_0 (250 registers of write
# ports 2 and 3, 131 on port paths, 433.4 to 458.0 ps; wi_context[19] of write port 3 39.6 ps
# before the mean) and clkbuf_4_8_0 (275 registers of write port 1, 121 on port paths, 437.0 to
# 460.8 ps). The next subtree, clkbuf_4_2_0, starts 29.9 ps before the mean. A delay of the
# 13.1 ps at SS that the BUFx4f gave on ECO 05's tree would take both within 27 ps, and neither
# subtree holds a register later than 460.8 ps (the top's latest is 515.2 ps).
set early_subtrees {clkbuf_4_11_0_u_core_clock_mux.clk_out_regs clkbuf_4_8_0_u_core_clock_mux.clk_out_regs}
set early_subtree_cell BUFx4f_ASAP7_75t_L
set early_subtree_insts {}
if {$mode eq "post_clock"} {
    foreach name $early_subtrees {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "eco $mode: the early subtree $name is not in this tree"
        }
        lappend early_subtree_insts $inst
        set needed 1
    }
}
# Slew is not repaired on the routed top. The round's first run (ECO 05) sized the drivers of the 31
# nets over the limit at SS (BUFx16f, SDFHx4), which with their extracted wire kept would have left
# 31 of the 135 pin reports; but each sized driver's net is routed again, and in the crossbar the
# incremental route laid 33 of the changed nets with more than 0.5 kohm more than before (up to
# 11.5 kohm for 70.6 fF, from 4.7 kohm for 37.0 fF), so setup at SS read -108.2 ps extracted, on a
# sized BUFx16f into 49.5 fF of new wire.
if {$needed && !$eco_repair} {
    puts "eco $mode: timing misses its margins, but the ECO settings hold the repair back; the database passes unchanged"
}
if {!$needed || !$eco_repair} {
    if {!$needed} {
        puts "eco $mode: timing meets its margins, the database passes unchanged"
    }
    # A copy of the file, since extraction has dropped the router's patches from the loaded database.
    write_metrics $reports/eco_${mode}_metrics.txt
    file copy -force $build_dir/$source_db.odb $build_dir/$target_db.odb
    write_eco_note $build_dir/$target_db.txt 0
    exit
}

# Cells as routed: master and location
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Clock-pin slew
# Sign-off holds each register's clock-pin slew to 60 ps at the typical corner, which this session
# does not load. The tree builder hung two registers 131 um apart (their bounding box with the
# driver) on one leaf net of its sixth level, clknet_6_21__leaf_u_core_clock_mux.clk_out_regs, and
# the wire alone gave 110.0 ps at TT on bank_slot[13].u_bank.command_address[2]_reg/CLK (run
# ems_signoff_03). On the shift ECO's extraction that pin reads 114.9 ps at SS and the other
# register on the net 85.9 ps; of the other 11,412 register clock pins none reads more than
# 62.7 ps at SS, and all pass at TT. A register clock pin over clock_slew_limit at SS gets a BUFx8
# of its own beside it, driven from its net; the timing repair below then sees the new latency.
# More than clock_slew_fixes_allowed such pins would be a tree to rebuild, not to patch, and stop
# the stage.
set clock_slew_limit 75
set clock_slew_fixes_allowed 8
if {$mode eq "func"} {
    set slow_pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "no slew at [get_full_name $pin]"
        }
        if {$slew > $clock_slew_limit} {
            lappend slow_pins [list $pin $slew]
        }
    }
    puts "eco $mode: [llength $slow_pins] register clock pins over $clock_slew_limit ps of slew at SS"
    foreach item $slow_pins {
        puts [format "  %s %.1f ps" [get_full_name [lindex $item 0]] [lindex $item 1]]
    }
    if {[llength $slow_pins] > $clock_slew_fixes_allowed} {
        error "[llength $slow_pins] register clock pins are over $clock_slew_limit ps of slew, more than $clock_slew_fixes_allowed"
    }
    # The resizer's own command, so that the parasitics of the nets it changes stay consistent
    # (cells made through the database directly left them invalid, and repair_design then stopped
    # with EST-0104). The branch nets are marked as clock nets once the repair is done.
    set clock_slew_nets {}
    set index 0
    foreach item $slow_pins {
        set pin [lindex $item 0]
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list [get_full_name $pin]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_slew_buffer_$index -net_name clock_slew_net_$index
        lappend clock_slew_nets [[sta::sta_to_db_pin $pin] getNet]
        incr index
    }
}

# Incremental global routing starts before the first change of the netlist, so that it routes
# every net that the round makes. The clock round's delay buffers went in before it in ems_cfg_03,
# and the output net of the one in front of clkbuf_4_11_0 was left without a guide and unrouted
# after a clean detailed route.
if {!$full_route} {
    global_route -start_incremental
}

set moved {}
set clock_delay_nets {}
if {$mode eq "post_clock"} {
    # The delay buffer goes in first, by the resizer's own command, while the parasitics are
    # consistent: after the moves through the database below, insert_buffer stopped with EST-0104.
    set index 0
    foreach early_inst $early_subtree_insts {
        set name [$early_inst getName]
        lassign [$early_inst getLocation] x y
        insert_buffer -buffer_cell $early_subtree_cell -load_pins [list $name/A] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_delay_buffer_$index -net_name clock_delay_net_$index
        lappend clock_delay_nets [[$early_inst findITerm A] getNet]
        puts [format "eco %s: a %s in front of %s, at %.1f %.1f" $mode $early_subtree_cell $name \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr index
    }
    # The leaf buffers to move go to their sink's site and are legalised with the new and resized cells.
    foreach move $clock_leaf_moves {
        lassign $move buffer x y
        $buffer setPlacementStatus PLACED
        $buffer setLocation $x $y
        dict set moved [$buffer getName] 1
    }
    if {$cluster_fix} {
        set level5_net [get_nets -of_objects [get_pins [$cluster_buffer getName]/Y]]
        set leaf_sta_net [get_nets -of_objects [get_pins [$cluster_leaf getName]/Y]]
        foreach inst $leaf_loads {
            disconnect_pin $leaf_sta_net [get_pins [$inst getName]/A]
            connect_pin $level5_net [get_pins [$inst getName]/A]
        }
        disconnect_pin $level5_net [get_pins [$cluster_leaf getName]/A]
        delete_instance [get_cells [$cluster_leaf getName]]
        set removed_net [get_full_name $leaf_sta_net]
        delete_net $leaf_sta_net
        # The driver of the level-5 net, and the centroid of its loads after the change
        set level5_db [$block findNet [get_full_name $level5_net]]
        set level4_db [[$cluster_buffer findITerm A] getNet]
        foreach iterm [$level4_db getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] dx dy
            }
        }
        set sx 0
        set sy 0
        set loads 0
        foreach iterm [$level5_db getITerms] {
            if {[$iterm isInputSignal]} {
                set inst [$iterm getInst]
                if {[dict exists $moved [$inst getName]]} {
                    foreach move $clock_leaf_moves {
                        if {[[lindex $move 0] getName] eq [$inst getName]} {
                            lassign $move - lx ly
                        }
                    }
                } else {
                    lassign [$inst getLocation] lx ly
                }
                set sx [expr {$sx + $lx}]
                set sy [expr {$sy + $ly}]
                incr loads
            }
        }
        set cx [expr {round($dx + 2.0 / 3.0 * ($sx / double($loads) - $dx))}]
        set cy [expr {round($dy + 2.0 / 3.0 * ($sy / double($loads) - $dy))}]
        replace_cell [get_cells [$cluster_buffer getName]] BUFx16f_ASAP7_75t_L
        $cluster_buffer setPlacementStatus PLACED
        $cluster_buffer setLocation $cx $cy
        dict set moved [$cluster_buffer getName] 1
        puts [format "eco %s: clkbuf_6_21 taken out; %s now drives %d clock buffers, a BUFx16f at %.1f %.1f" $mode \
            [$cluster_buffer getName] $loads [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    }
}

# Repair. New and resized cells are the only ones that the legaliser may move. All but the
# functional ECO route incrementally.
if {$mode eq "func"} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    # No buffer removal: removing a routed buffer merges two nets' global routes, which do not meet
    # at its pin, and the incremental global route stopped the repair at its first move (GRT-0703).
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp -skip_buffer_removal
} elseif {$mode eq "post_func"} {
    # The round's own figures read 30.1 ps better than the extraction after its route (+5.0 against
    # -25.3 ps at SS, ECO 04), so its setup margin is wider than the other rounds'.
    set setup_margin 10
    # The round on the routed top must stay small enough to route incrementally (ECO 02's 1,083
    # changed cells were not), and make no new long net: setup by cell sizing, Vt and pin swaps
    # only, then hold with buffers. Slew is not repaired (see above), and never by buffers: they split
    # long crossbar nets, and the incremental route laid the 72 new nets where the first route had left
    # room, with up to 13.5 kohm against the estimate's wire: setup at SS read -29.2 ps by the
    # repair's figures and -494.4 ps extracted (run ems_eco_04).
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal -skip_buffering -skip_gate_cloning
    repair_timing -hold -hold_margin $hold_margin
} elseif {$mode ne "post_clock"} {
    repair_timing -hold -hold_margin $hold_margin
}
# A threshold-voltage swap keeps the cell's pins and metal (the kit's three libraries differ only in
# the implant layers), so a swapped cell stays where it is and keeps its wires.
proc same_geometry {a b} {
    regsub {_ASAP7_75t_(L|SL|R)$} $a {} a
    regsub {_ASAP7_75t_(L|SL|R)$} $b {} b
    return [expr {$a eq $b}]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] && ![dict exists $moved [$inst getName]]
        && [same_geometry [lindex [dict get $before [$inst getName]] 0] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
if {$mode eq "func"} {
    foreach net $clock_slew_nets {
        $net setSigType CLOCK
        puts "eco $mode: clock-pin slew branch [$net getName]"
    }
}
foreach net $clock_delay_nets {
    $net setSigType CLOCK
    puts "eco $mode: clock delay branch [$net getName]"
}

# The functional repair changes about a thousand cells, most of them in the crossbar between the bank
# rows. Routed incrementally, its global route took 56 minutes and the detailed router stopped in
# its third pass with DRT-1231 after 39,661 and 7,052 markers (run ems_eco_02). It therefore takes
# every signal and clock wire up and routes the top again from the repaired placement, as the
# route stages did for route 10's clean route; eco_route.tcl routes it in detail in a session of its
# own, since the router needs most of the machine's memory and this session holds the timing.
set changed 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
        incr changed
    }
}
if {$full_route} {
    set wires 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr wires
        }
    }
    puts "eco $mode: $changed cells new, resized or moved; wires removed from all $wires routed nets"
    # As the global-route stage: 20 congestion iterations, and overflow beyond overflow_allowed stops
    # the stage.
    proc eco_global_route {name overflow_allowed} {
        global reports build_dir target_db
        file delete -force $reports/eco_${name}_congestion.rpt
        utl::teeStringBegin
        global_route -congestion_iterations 20 -congestion_report_file $reports/eco_${name}_congestion.rpt -allow_congestion -verbose
        set log [utl::teeStringEnd]
        write_overflow $reports/eco_${name}_overflow.txt $log $reports/eco_${name}_congestion.rpt
        set totals [regexp -all -inline -line {^\s*Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log]
        if {![llength $totals]} {
            error "the global router printed no total overflow"
        }
        set overflow [lindex $totals end]
        if {$overflow > $overflow_allowed} {
            write_db $build_dir/${target_db}_congested.odb
            error "global routing left $overflow overflow, more than $overflow_allowed, see $reports/eco_${name}_overflow.txt"
        }
    }
    # Pin reports over the slew and capacitance limits at SS, on the parasitics loaded
    proc electrical_violators {} {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators -scenes SS
        return [regexp -all {VIOLATED} [sta::redirect_string_end]]
    }
    # The full global route gives the second repair its parasitics; the detailed router starts from
    # the incremental route that the repair leaves, which keeps the global-route stage's limit of
    # one. On the mended partition's route the full route left 6 overflow in 4 gcells, on M6 and M4
    # in and east of the bank field (run ems_cfg_02), so it reports its overflow and goes on.
    eco_global_route $mode 1000000
    # A second repair on the fresh global route
    # The repair above ran on the routed top's extracted wires, and the full route lays the nets
    # again: on its global route 151 pin reports were over the slew and capacitance limits at SS and
    # setup read -99.2 ps, and the detailed route of ECO 05 left 124 pins over the slew limit at SS
    # (run ems_signoff_06), which three repairs on the routed top did not close. The round therefore
    # repairs slew, capacitance, setup and hold once more on the global route's parasitics, keeping
    # the global route up to date as it changes cells; the new buffers are routed in detail with all
    # other nets, not fitted into a finished route. A trial of this repair (run ems_eco_05) reached
    # no pin over the limits, setup -15.0 ps at SS and hold +8.0 ps at FF on global-route parasitics.
    # The detailed router starts from the incremental global route that this repair timed. A third
    # full global route after it (runs ems_eco_06, ems_cfg_02) laid every net again: on the mended
    # partition it took the header-vector outputs round the congestion past the notch's inner
    # corner, one net's guides adding to about 480 um for 156 um between its pins, and setup went
    # from +5.1 ps by the repair's figures to -148.0 ps at SS on that route's parasitics and
    # -209.0 ps extracted after its detailed route, beyond the sizing-only rounds. The incremental
    # route prints no overflow, so the stage reads it from the gcell grid that the route writes and
    # keeps the global-route stage's limit of one.
    estimate_parasitics -global_routing
    puts "eco $mode: [electrical_violators] pin reports over the slew and capacitance limits at SS on the global route, before its repair"
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp -skip_buffer_removal
    detailed_placement
    global_route -end_incremental
    check_placement -verbose
    set overflow [gcell_overflow $reports/eco_${mode}_incremental_overflow.txt]
    if {$overflow > 1} {
        write_db $build_dir/${target_db}_congested.odb
        error "the incremental global route after the second repair left $overflow overflow, more than 1, see $reports/eco_${mode}_incremental_overflow.txt"
    }
    # The repair's own figures on global-route parasitics, before the detailed route
    estimate_parasitics -global_routing
    puts "eco $mode: [electrical_violators] pin reports over the slew and capacitance limits at SS on the incremental global route"
    foreach corner {SS FF} {
        report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/eco_${mode}_groute_setup_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_${mode}_groute_hold_$corner.txt
    }
    write_metrics $reports/eco_${mode}_groute_metrics.txt
    if {[check_antennas -report_file $reports/eco_${mode}_antennas.txt]} {
        error "antenna violations after the ECO's global route, see $reports/eco_${mode}_antennas.txt"
    }
    write_db $build_dir/$target_db.odb
    write_eco_note $build_dir/$target_db.txt $changed
    exit
}

# The wires of every net on a new, resized or moved cell are removed for the router, and so are
# those of a net that lost a cell. A cell swapped to another threshold voltage in place keeps them.
set touched {}
set swapped 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
        continue
    }
    if {[dict exists $before [$inst getName]] && [lrange [dict get $before [$inst getName]] 1 end] eq [lrange $now 1 end]
        && [same_geometry [lindex [dict get $before [$inst getName]] 0] [lindex $now 0]]} {
        incr swapped
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched $net 1
        }
    }
}
set wires 0
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "eco $mode: $changed cells new, resized or moved ([llength $clock_leaf_moves] of them leaf clock buffers, $swapped swapped in place with their wires kept); wires removed from $wires of [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $reports/eco_${mode}_congestion.rpt

# Detailed route of the changed nets
set_thread_count 12
file delete -force $reports/eco_${mode}_drc.rpt
detailed_route -output_drc $reports/eco_${mode}_drc.rpt -droute_end_iter $eco_route_end_iter -verbose 1
set violations [count_violations $reports/eco_${mode}_drc.rpt]
write_violation_summary $reports/eco_${mode}_violations.txt $reports/eco_${mode}_drc.rpt
if {$violations && !$route_violations_allowed} {
    write_db $build_dir/${target_db}_violations.odb
    error "$violations routing violations remain after the ECO, see $reports/eco_${mode}_drc.rpt"
}
if {$violations} {
    puts "ECO ROUTE NOT CLEAN: $violations routing violations remain, see $reports/eco_${mode}_violations.txt"
}
if {[check_antennas -report_file $reports/eco_${mode}_antennas.txt]} {
    error "antenna violations after the ECO, see $reports/eco_${mode}_antennas.txt"
}
set open [open_nets]
if {[llength $open]} {
    write_db $build_dir/${target_db}_open.odb
    error "[llength $open] nets with two or more pins have no routed wire after the ECO's route: [lrange $open 0 19]"
}
set_thread_count $thread_count
write_db $build_dir/$target_db.odb

# Timing after the ECO, on the written database extracted in a session of its own, as before the
# repair. An extraction in this session was not what the closing reports read: route 10's
# functional ECO closed at +5.0 ps at SS by them, and its database read -956.1 ps once extracted.
exec env EXTRACT_DB=$build_dir/$target_db.odb EXTRACT_SPEF=$build_dir/$target_db.spef \
    openroad -no_init -exit flow/ems/extract.tcl > $build_dir/logs/eco_${mode}_extract_after.log 2>@1
read_spef $build_dir/$target_db.spef
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/eco_${mode}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_${mode}_hold_$corner.txt
}
write_metrics $reports/eco_${mode}_metrics.txt
