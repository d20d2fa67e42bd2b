# ems placement and placed timing
source flow/common.tcl
source flow/ems/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set reports $build_dir/reports
file mkdir $reports
set_thread_count $thread_count

read_db $build_dir/pdn.odb
read_libraries SS
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty [format $port_lib_pattern SS]
set_dont_use $placement_dont_use
read_constraints constraints/ems_func.sdc
set_layers $top_routing_layer

# Lane clocks propagated
# Each lane clock runs from its port straight to a partition pin, and its whole tree is inside
# the partition. With an ideal clock the partition's view takes that tree out of the capture
# time, while the lane's pin timing relies on it, so the lanes would read about 150 ps short.
set_propagated_clock [get_clocks rx_clk*]

# Crossbar density cap
# The crossbar's return logic for all eight ports gathers below the middle of the bank field,
# where the banks' read words come down. Placed at the global density there, it held about half
# of the rows, but global routing needed all of M2 to M4 over it, and two passes of detailed
# routing left 77% of their 23,074 violations in x 100 to 180 um, y 140 to 180 um (run
# ems_route_05). A partial blockage caps the cells at 30% of the rows over x 95 to 185 um, from
# 3 um above the partitions to the bank field, for global placement only: the detailed placer
# would take it as a full blockage. On the placed top it took the busiest 10 um squares from
# 118% of the M2 tracks to 105%, and from 100% and 95% of M3 and M4 to 91% and 84%, with setup
# still met (run ems_place_13).
#
# Held out of the corridor, the return logic gathered in the gap between the two bank rows, the
# centre of its sixteen banks, and the router's next two passes left 6,400 of their 13,790
# violations in x 100 to 160 um of that gap (run ems_route_06). The same cap therefore covers the
# gap over the same span.
set crossbar_box [list 95.0 [expr {$south_gap + $port_height + 3.0}] 185.0 $field_bottom]
set row_gap_bottom [expr {$field_bottom + $bank_height}]
set row_gap_box [list 95.0 [expr {$row_gap_bottom - 1.0}] 185.0 [expr {$row_gap_bottom + $bank_row_gap + 3.0}]]
create_blockage -region $crossbar_box -max_density 30
create_blockage -region $row_gap_box -max_density 30
set crossbar_cap {}
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 30.0} {
        lappend crossbar_cap $blockage
    }
}
if {[llength $crossbar_cap] != 2} {
    error "expected two crossbar density caps, found [llength $crossbar_cap]"
}
set_placement_padding -global -left $cell_padding -right $cell_padding

# First placement, and the top's chains stitched along it
global_placement -density $place_density -pad_left $cell_padding -pad_right $cell_padding
source flow/ems_port/scan_stitch.tcl

# Port buffers
# Each lane and release port gets a buffer of its own in the band under its partition. The buffer
# stands with its partition-side pin under the partition pin and its other pin over the die pin,
# which the floorplan put a few M3 tracks further west, so both wires of a port run straight up
# on M3 and no two cross. Release buffers are mirrored to bring their output to the west side.
# Each buffer takes the lowest band row where it keeps a free site on either side, which stacks a
# partition's 48 buffers nine rows deep. Left to the global placer, 46 buffers a partition in the
# same gap stopped the detailed router (DRT-0255, runs ems_route_01 and ems_route_02).
set block [ord::get_db_block]
set site_width [ord::microns_to_dbu 0.054]
set track [ord::microns_to_dbu 0.036]
set core [$block getCoreArea]
proc pin_centre {master name} {
    set tallest 0
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M1" && [$box getDY] > $tallest} {
                set tallest [$box getDY]
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return $centre
}

set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ems_port"} {
        lappend partition_boxes [$inst getBBox]
    }
}
set band_top [expr {[[lindex $partition_boxes 0] yMin] - [ord::microns_to_dbu [lindex [dict get $keep_outs ems_port] 1]]}]
set band_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $band_top} {
        lappend band_rows [list [[$row getBBox] yMin] [$row getOrient]]
    }
}
set band_rows [lsort -integer -index 0 $band_rows]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [expr {[$box xMin] - $site_width}] [expr {[$box xMax] + $site_width}] $inst]
    }
}

# A buffer that finds no free row may move one tap of a row aside, just past the buffer's span. A
# tap column under partition 7 meets its densest lane pins, and the buffer of rx_data7[9] found
# every row taken (run ems_cfg_01); a tap half a micron off its column is still well within the
# 25 um tap distance. End caps stay where they are.
proc move_tap_aside {row_y left right} {
    upvar taken taken
    global site_width core
    set spans [dict get $taken $row_y]
    set blocking {}
    foreach span $spans {
        if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
            lappend blocking $span
        }
    }
    if {[llength $blocking] != 1} {
        return 0
    }
    set inst [lindex $blocking 0 2]
    if {$inst eq "" || [[$inst getMaster] getName] ne $::tap_cell || ![string match TAP_* [$inst getName]]} {
        return 0
    }
    set width [[$inst getMaster] getWidth]
    foreach x [list [expr {$right + $site_width}] [expr {$left - $site_width - $width}]] {
        set span [list [expr {$x - $site_width}] [expr {$x + $width + $site_width}] $inst]
        if {$x < [$core xMin] || $x + $width > [$core xMax]} {
            continue
        }
        set free 1
        foreach other $spans {
            if {[lindex $other 2] ne $inst && [lindex $span 0] < [lindex $other 1] && [lindex $other 0] < [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lassign [$inst getLocation] old_x old_y
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setLocation $x $old_y
            $inst setPlacementStatus $status
            set kept {}
            foreach other $spans {
                if {[lindex $other 2] ne $inst} {
                    lappend kept $other
                }
            }
            lappend kept $span
            dict set taken $row_y $kept
            puts [format "port buffer band: tap %s moved from x %.3f to %.3f um" [$inst getName] \
                [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $x]]
            return 1
        }
    }
    return 0
}

set band_pins {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(rx_clk|rx_rst_n|rx_data|rx_valid|rel_valid|rel_handle)\d} [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "ems_port"} {
            lappend band_pins [list [[$iterm getBBox] xCenter] $bterm $iterm]
        }
    }
}
set band_cells {}
set band_nets {}
foreach item [lsort -integer -index 0 $band_pins] {
    lassign $item pin_x bterm iterm
    set name [$bterm getName]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    if {[[[lindex [$bterm getBPins] 0] getBBox] xCenter] != $pin_x - $south_pin_tracks * $track} {
        error "port $name does not stand $south_pin_tracks M3 tracks west of its partition pin"
    }
    if {$output} {
        set master [[ord::get_db] findMaster $release_buffer]
        set x [expr {$pin_x - [$master getWidth] + [pin_centre $master A]}]
    } else {
        set master [[ord::get_db] findMaster $lane_buffer]
        set x [expr {$pin_x - [pin_centre $master Y]}]
    }
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    set left [expr {$x - $site_width}]
    set right [expr {$x + [$master getWidth] + $site_width}]
    set place ""
    foreach row $band_rows {
        set free 1
        if {[dict exists $taken [lindex $row 0]]} {
            foreach span [dict get $taken [lindex $row 0]] {
                if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            set place $row
            break
        }
    }
    if {$place eq ""} {
        foreach row $band_rows {
            if {[dict exists $taken [lindex $row 0]] && [move_tap_aside [lindex $row 0] $left $right]} {
                set place $row
                break
            }
        }
    }
    if {$place eq ""} {
        error "the band has no room for the buffer of $name"
    }
    lassign $place y orient
    dict lappend taken $y [list $left $right {}]

    set base [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $master ${base}_buffer]
    set inner [odb::dbNet_create $block ${base}_partition]
    $iterm disconnect
    $iterm connect $inner
    if {$output} {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect [$bterm getNet]
        set orient [dict get {R0 MY MX R180} $orient]
    } else {
        [$buffer findITerm A] connect [$bterm getNet]
        [$buffer findITerm Y] connect $inner
    }
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend band_cells ${base}_buffer
    lappend band_nets $name ${base}_partition
}
if {[llength $band_cells] != 8 * 48} {
    error "placed [llength $band_cells] port buffers in the band, expected [expr {8 * 48}]"
}
global_connect
set_dont_touch [get_cells $band_cells]
set_dont_touch [get_nets $band_nets]
set band_levels [lsort -unique [lmap name $band_cells {[[$block findInst $name] getBBox] yMin}]]
puts "port buffer band: [llength $band_cells] buffers in [llength $band_levels] rows"

# Global placement keeps out of the band under each partition. The blockage is soft, since a hard
# one takes the band's rows away and the legality check then finds its buffers and taps off the rows.
foreach box $partition_boxes {
    create_blockage -soft -region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$core yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns $band_top]]
}

# The other ports get theirs from buffer_ports. It passes over inputs under case analysis, so the
# scan controls get theirs by hand.
buffer_ports -inputs -outputs
foreach name {scan_mode scan_en} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $name -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Bank output registers
# Each bit of a bank's output register sits in the channel that the bank's pins face, level with
# its rd_out pin, so the read data has only a short stub. The bits are the flops whose D comes
# straight from the read data. They hold still through global placement and are freed after it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set clearance [ord::microns_to_dbu [expr {[lindex [dict get $keep_outs fakeram_256x128] 0] + 0.054}]]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set output_bits {}
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "fakeram_256x128"} continue
    set box [$bank getBBox]
    foreach iterm [$bank getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            set flop [$load getInst]
            if {[$bank getOrient] eq "MY"} {
                set x [expr {[$box xMax] + $clearance}]
            } else {
                set x [expr {[$box xMin] - $clearance - [[$flop getMaster] getWidth]}]
            }
            set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
            set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
            set y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]
            $flop setOrient [dict get $row_orient $y]
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
            lappend output_bits $flop
        }
    }
}
puts "bank output registers: [llength $output_bits] bits placed beside their pins"

# Constraints cover the design.
# A set_max_delay alone may bound an asynchronous input and the partition pins that it reaches,
# which check_timing still lists. An input with no path at all (scan_clk in this mode) passes too.
proc path_delays_only {ends} {
    foreach end $ends {
        if {![$end is_path_delay]} {
            return 0
        }
    }
    return 1
}
set findings {}
foreach {kind flags} {
    input_delay {1 0 0 0 0 0 0}
    output_delay {0 1 0 0 0 0 0}
    multiple_clocks {0 0 1 0 0 0 0}
    no_clock {0 0 0 1 0 0 0}
    endpoints {0 0 0 0 1 0 0}
    loops {0 0 0 0 0 1 0}
    generated_clocks {0 0 0 0 0 0 1}
} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $finding 1 end] {
            if {$kind eq "input_delay"} {
                set ends {}
                catch {set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100]}
                if {[path_delays_only $ends]} {
                    continue
                }
            } elseif {$kind eq "endpoints" && [llength [get_pins -quiet $name]]} {
                set ends [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 100]
                if {[llength $ends] && [path_delays_only $ends]} {
                    continue
                }
            }
            lappend findings "$kind $name"
        }
    }
}
if {[llength $findings]} {
    error "[llength $findings] constraint findings, first [lrange $findings 0 9]"
}

# Global placement
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding
foreach flop $output_bits {
    $flop setPlacementStatus PLACED
}
foreach blockage $crossbar_cap {
    odb::dbBlockage_destroy $blockage
}

# Electrical and setup repair, legal placement
# repair_design passes over nets that case analysis holds constant, so the scan controls are
# freed while it buffers their loads (about 10,000 SE pins).
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# Placed timing at SS: ideal clocks, scan flops, clock gates, derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Long paths: ends, logic levels, cell and wire delay, and the span between the ends.
# The second list leaves out paths to and from ports and partition pins, whose budgets
# rest on the partition's abstract.
proc pin_place {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells]} {
        return [[sta::sta_to_db_inst $cells] getLocation]
    }
    set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}
proc path_line {end} {
    set points [get_property $end points]
    set levels -1
    set cell_delay 0.0
    set wire_delay 0.0
    set previous ""
    foreach point $points {
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            if {[get_property [get_property $point pin] direction] eq "input"} {
                set wire_delay [expr {$wire_delay + $arrival - $previous}]
            } else {
                set cell_delay [expr {$cell_delay + $arrival - $previous}]
                incr levels
            }
        }
        set previous $arrival
    }
    lassign [pin_place [get_property [lindex $points 0] pin]] x0 y0
    lassign [pin_place [get_property [lindex $points end] pin]] x1 y1
    set span [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    return [format "%-8.1f %-6d %-8.1f %-8.1f %-7.1f %s -> %s" [get_property $end slack] [expr {max(0, $levels)}] \
        $cell_delay $wire_delay $span [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 50 -sort_by_slack]
set inside {}
foreach end $ends {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    if {![regexp {^u_port\d|^[^/]*$} $from] && ![regexp {^u_port\d|^[^/]*$} $to]} {
        lappend inside $end
    }
}
set summary [open $reports/place_paths.txt w]
set heading [format "%-8s %-6s %-8s %-8s %-7s %s" slack levels cell_ps wire_ps span_um "start -> end"]
puts $summary "Worst endpoints\n$heading"
foreach end [lrange $ends 0 29] {
    puts $summary [path_line $end]
}
set inside_wns [expr {[llength $inside] ? min(0, [get_property [lindex $inside 0] slack]) : 0}]
puts $summary "\nWorst endpoints inside the top\n$heading"
foreach end [lrange $inside 0 29] {
    puts $summary [path_line $end]
}
close $summary

# Figures
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
        incr cells
        dict incr flavours [lindex [split [$master getName] _] end]
    }
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set metrics [open $reports/place_metrics.txt w]
puts $metrics [format "wns_ps %.1f" [sta::time_sta_ui [expr {min(0, [sta::worst_slack_cmd max])}]]]
puts $metrics [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $metrics [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $metrics [format "inside_wns_ps %.1f" $inside_wns]
puts $metrics [format "cells %d" $cells]
puts $metrics [format "area_um2 %.1f" $cell_area]
puts $metrics [format "macro_area_um2 %.1f" $macro_area]
puts $metrics [format "row_utilization %.3f" [expr {$cell_area / $row_area}]]
puts $metrics [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
close $metrics
puts [exec cat $reports/place_metrics.txt]
report_tns
report_wns

# Layout picture for the README, with the supply nets hidden so the cells show
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png

write_db $build_dir/place.odb
