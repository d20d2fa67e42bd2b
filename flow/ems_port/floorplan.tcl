# ems_port floorplan: outline, rows, pins and taps
source flow/common.tcl
source flow/ems_port/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_libraries SS
read_verilog $build_dir/synth.v
link_design $design
set_dont_use $placement_dont_use
read_constraints constraints/ems_port_func.sdc

# Synthesis buffers are removed, and placement buffers again where it needs to.
remove_buffers

# Outline
# The top's floorplan, channels and port buffer band are built on this outline, so it stays fixed.
# It is the size that the cell area gave at RTL freeze (58% with every flop counted as its scan twin,
# and room for the taps); derived afresh, a change of a few cells moved it by a site and a row and
# the top's band no longer fitted under it (run ems_port_cfg_02).
set core_width 35.046
set core_height 119.880
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "cell area %.1f um2 with scan flops, core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um" \
    $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers $top_routing_layer

# Pins
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

# Data flows south to north: the lane and releases leave at the south edge, the core interfaces at the north edge.
foreach {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[port_names $pattern]
    }
    set edge [dict get {south bottom north top west left east right} $side]
    set_io_pin_constraint -region $edge:* -pin_names $names
}

# rx_clk sits among its data pins, so the capture cluster sees the clock and data arrive together.
set lane_pins {}
foreach pattern $lane_data {
    lappend lane_pins {*}[lsort -dictionary [port_names $pattern]]
}
set half [expr {[llength $lane_pins] / 2}]
set lane_order [concat [lrange $lane_pins 0 [expr {$half - 1}]] $lane_clock [lrange $lane_pins $half end]]
set_io_pin_constraint -group -order -pin_names $lane_order

# core_clk sits at the centre of its edge, where the top's trunk taps it.
# The x position is rounded onto an M3 track (0.036 um pitch from 0.009 um).
set centre_x [expr {round($die_width / 2 / 0.036) * 0.036 + 0.009}]
lassign $centred_pins clock_pin clock_side
set clock_y [expr {$clock_side eq "north" ? $die_height : 0}]
place_pin -pin_name $clock_pin -layer $vertical_pin_layer -pin_size {0.018 0.2} \
    -location [list $centre_x $clock_y] -force_to_die_boundary

# The other pins keep 0.5 um clear of it. place_pins puts its slots half a track off the clock pin's
# track, and a pin in the next slot would sit at zero spacing to it.
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2 -min_distance_in_tracks \
    -exclude top:[expr {$centre_x - 0.5}]-[expr {$centre_x + 0.5}]

# Taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

report_design_area
write_db $build_dir/floorplan.odb
