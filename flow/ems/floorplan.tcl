# ems floorplan: L outline, partitions, banks, pins and taps
source flow/common.tcl
source flow/ems/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $bank_lef
read_lef $port_lef
read_libraries SS
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty [format $port_lib_pattern SS]
read_verilog $build_dir/synth.v
link_design $design
set_dont_use $placement_dont_use
read_constraints constraints/ems_func.sdc

# Synthesis buffers go, and placement rebuffers what needs it.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Partitions in lane order and banks in bank order, found by master and name
set port_master [$db findMaster ems_port]
set bank_master [$db findMaster fakeram_256x128]
set partitions {}
set banks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getMaster] eq $port_master} {
        if {![regexp {u_port(\d+)$} $name -> lane]} {
            error "partition $name has no lane number"
        }
        dict set partitions $lane $inst
    } elseif {[$inst getMaster] eq $bank_master} {
        if {![regexp {bank_slot\\?\[(\d+)\\?\]} $name -> bank]} {
            error "bank $name has no bank number"
        }
        dict set banks $bank $inst
    }
}
if {[dict size $partitions] != $port_count || [dict size $banks] != 4 * $group_count} {
    error "expected $port_count partitions and [expr {4 * $group_count}] banks, found [dict size $partitions] and [dict size $banks]"
}
puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um from (%.3f, %.3f), port channels %.3f um" \
    $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] $notch_x $notch_y $port_channel]

# The die is the L itself. Rows stop at the notch, which also gets routing obstructions below.
set m $core_margin
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
initialize_floorplan -site $site -die_area $die -core_area $core
source $platform_dir/openRoad/make_tracks.tcl
set_layers $top_routing_layer

# Notch
# The egress pipeline owns the notch, so we keep every layer out of it, power included.
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
            [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]
    }
}
# The last M3 track before the notch's west edge stands 27 nm from it. A wire there is legal on
# M3, but a via to M2 on it reaches 13 nm from the notch's M2 obstruction, under M2's spacing:
# route 08 ended with six such markers that the router could not remove. M3 is kept off every
# track within one pitch of the edge, so that an M2 landing stays clear of the notch.
set m3 [$tech findLayer M3]
set m3_pitch [$m3 getPitchX]
set notch_x_dbu [ord::microns_to_dbu $notch_x]
set m3_keep_out $notch_x_dbu
foreach x [[$block findTrackGrid $m3] getGridX] {
    if {$x < $notch_x_dbu && $x > $notch_x_dbu - $m3_pitch} {
        set m3_keep_out [expr {min($m3_keep_out, $x - [$m3 getWidth] / 2)}]
    }
}
if {$m3_keep_out == $notch_x_dbu} {
    error "no M3 track within one pitch west of the notch at $notch_x um"
}
odb::dbObstruction_create $block $m3 $m3_keep_out [ord::microns_to_dbu $notch_y] $notch_x_dbu [ord::microns_to_dbu $height]
puts [format "notch: M3 kept out from x %.3f um" [expr {$m3_keep_out / 1000.0}]]

# Partitions
# Origins sit on a 0.576 um grid, a common multiple of the M3 to M7 track pitches,
# so the partitions' pins land on the top's tracks. The pitch is a whole number of grid
# steps, rounded down, so that no channel comes out wider than planned.
set macro_grid 0.576
set port_pitch [expr {floor(($port_width + $port_channel) / $macro_grid + 1e-9) * $macro_grid}]
set row_start [snap [expr {($width - ($port_count - 1) * $port_pitch - $port_width) / 2}] $macro_grid]
dict for {lane inst} $partitions {
    set x [expr {$row_start + $lane * $port_pitch}]
    set y [snap $south_gap $macro_grid]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Channels between partitions
# The partitions block every horizontal layer up to M6, so a cell in a channel between two of
# them can only be reached around the partition row. Soft blockages keep global placement out
# of the channels and still let repair buffers on the scan nets down them be legalized there.
for {set lane 1} {$lane < $port_count} {incr lane} {
    set left [[dict get $partitions [expr {$lane - 1}]] getBBox]
    set right [[dict get $partitions $lane] getBBox]
    create_blockage -soft -region [list [microns [$left xMax]] [microns [$left yMin]] [microns [$right xMin]] [microns [$left yMax]]]
}

# Banks
# Write port p owns banks 4p to 4p+3, which form the 2 x 2 block in pair column p. The two
# banks of a pair face each other across one channel (the left one MY, the right one R0), so
# a write port's data and its banks' output registers all sit in that channel, and pairs
# stand back to back. The right bank sits one grid step short of a full channel, so that the
# snapped pair origins never make it overlap the next pair.
set facing_offset [expr {(floor(($bank_width + $bank_channel) / $macro_grid) - 1) * $macro_grid}]
dict for {bank inst} $banks {
    set group [expr {$bank / 4}]
    set slot [expr {$bank % 4}]
    set pair_x [snap [expr {$west_column + $bank_keep_out + $bank_channel + $group * ($pair_width + $bank_channel)}] $macro_grid]
    set x [expr {$pair_x + ($slot % 2) * $facing_offset}]
    set y [snap [expr {$field_bottom + ($slot / 2) * ($bank_height + $bank_row_gap)}] $macro_grid]
    set orientation [expr {$slot % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Pins
# The orders follow the integration notes: buses from bit 0 upward, pins listed from south
# to north on vertical edges and from west to east on horizontal ones.
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set ports [get_ports -quiet $name]
        if {![llength $ports]} {
            set ports [get_ports "$name\[*\]"]
        }
        set indexed {}
        foreach port $ports {
            set full [get_full_name $port]
            set index 0
            regexp {\[(\d+)\]$} $full -> index
            lappend indexed [list $index $full]
        }
        foreach item [lsort -integer -index 0 $indexed] {
            lappend bits [lindex $item 1]
        }
    }
    return $bits
}

# Places pins at the given positions along an edge, alternating over the given layers.
# A vertical edge at x takes horizontal-layer pins and a horizontal edge at y vertical-layer
# pins. Inward is the direction from the edge into the die.
proc place_along {names positions layers edge position inward} {
    set length 0.3
    set index 0
    foreach name $names along $positions {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set thickness [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        set across [expr {$position + $inward * $length / 2}]
        if {$edge eq "vertical"} {
            place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size [list $length $thickness]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size [list $thickness $length]
        }
        incr index
    }
}
proc evenly {count from to} {
    set step [expr {($to - $from) / $count}]
    set positions {}
    for {set index 0} {$index < $count} {incr index} {
        lappend positions [expr {$from + ($index + 0.5) * $step}]
    }
    return $positions
}

# West edge: clock, reset and scan at the corridor's height, then the ring and the four
# write ports beside the bank field
set names [port_bits {core_rst_n core_clk scan_clk scan_mode scan_en scan_in scan_out}]
place_along $names [evenly [llength $names] [expr {$south_gap + $port_height + 1}] [expr {$corridor_top - 1}]] \
    $west_pin_layers vertical 0 1
set names [port_bits {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data}]
for {set group 0} {$group < $group_count} {incr group} {
    lappend names {*}[port_bits "wr_valid$group wr_handle$group wr_context$group"]
}
place_along $names [evenly [llength $names] [expr {$corridor_top + 1}] [expr {$height - 1}]] $west_pin_layers vertical 0 1

# South edge: each lane and release pin five M3 tracks west of the partition pin that it serves.
# Placement puts the port's buffer between the two, in the band under the partition, so both of
# its wires run straight up on M3. The pins follow the partition's own order: in the integration
# notes' order, 48 nets a partition crossed one another in the gap, and detailed routing found no
# path for some of them (DRT-0255, runs ems_route_01 and ems_route_02).
set band_offset [expr {$south_pin_tracks * 0.036}]
dict for {lane inst} $partitions {
    set names [port_bits "rx_rst_n$lane rx_data$lane rx_valid$lane rx_clk$lane rel_valid$lane rel_handle$lane"]
    set keyed {}
    foreach name $names {
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            if {[$iterm getInst] eq $inst} {
                lappend keyed [list [microns [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]] $name]
            }
        }
    }
    if {[llength $keyed] != [llength $names]} {
        error "[expr {[llength $names] - [llength $keyed]}] lane $lane pins reach no pin of [$inst getName]"
    }
    set keyed [lsort -real -index 0 $keyed]
    place_along [lmap item $keyed {lindex $item 1}] [lmap item $keyed {expr {[lindex $item 0] - $band_offset}}] \
        $south_pin_layers horizontal 0 1
}

# Notch edges: header vectors 0 to 3 up the inner vertical edge and 4 to 7 along the inner
# horizontal one. Port 0's partition is the farthest from the notch, so its bus takes the
# lowest pins, and port 3's the highest. hv_ready goes straight into a partition's skid
# buffer, and with the order reversed port 0's ready wire ran about 450 um.
set names {}
foreach lane {0 1 2 3} {
    lappend names {*}[port_bits "hv_valid$lane hv_ready$lane hv_data$lane"]
}
place_along $names [evenly [llength $names] [expr {$notch_y + 1}] [expr {$height - 1}]] $notch_west_pin_layers \
    vertical $notch_x -1
set names {}
foreach lane {4 5 6 7} {
    lappend names {*}[port_bits "hv_valid$lane hv_ready$lane hv_data$lane"]
}
place_along $names [evenly [llength $names] [expr {$notch_x + 1}] [expr {$width - 1}]] $notch_south_pin_layers \
    horizontal $notch_y -1

# Every port has its place.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no pin, first [lrange $unplaced 0 9]"
}

# Taps and end caps
# tapcell cuts the rows by one keep-out around every macro, so it takes the largest.
set halo_x [tcl::mathfunc::max {*}[lmap halo [dict values $keep_outs] {lindex $halo 0}]]
set halo_y [tcl::mathfunc::max {*}[lmap halo [dict values $keep_outs] {lindex $halo 1}]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

# Macros lie inside the L, off the notch, on the grid and apart from each other.
set placed {}
foreach inst [concat [dict values $partitions] [dict values $banks]] {
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
    set outside [expr {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height || ($x1 > $notch_x && $y1 > $notch_y)}]
    set off_grid [expr {[$box xMin] % [$tech getManufacturingGrid] || [$box yMin] % [$tech getManufacturingGrid]}]
    if {$outside || $off_grid || ![$inst isFixed]} {
        error "illegal macro [$inst getName] at ($x0, $y0) - ($x1, $y1), [$inst getPlacementStatus]"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend placed $inst
}

report_design_area
write_db $build_dir/floorplan.odb
