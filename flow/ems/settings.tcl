# ems floorplan and scan targets, read by the flow and by the floorplan check

set design ems
set thread_count 4

# Abstract of the hardened partition
set port_lef build/ems_port/ems_port.lef
set port_lib_pattern build/ems_port/ems_port_%s.lib
if {[info exists ::env(PORT_ABSTRACT_DIR)]} {
    set port_lef $::env(PORT_ABSTRACT_DIR)/ems_port.lef
    set port_lib_pattern $::env(PORT_ABSTRACT_DIR)/ems_port_%s.lib
}
set bank_lef $lef_dir/fakeram_256x128.lef

# Keep-outs around the banks and partitions: {x y} in um, cut from the rows
set keep_outs {
    fakeram_256x128 {1.0 1.08}
    ems_port {1.0 1.08}
}

# Outline, in um
set core_margin 0.54
# The gap under the partitions holds the port buffer band: 13 rows below the keep-out, of which
# the buffers take nine.
set south_gap 5.0
set port_count 8
set port_channel 10.0
set port_channel_limit 12.0
set port_row_margin 5.5
set corridor 50.0
set west_column 30.0
set group_count 4
set bank_channel 12.0
set bank_row_gap 24.0
set bank_field_margin 6.0
set north_margin 4.0
set notch_clearance 5.0
set notch_width_share 0.4
set notch_height_share 0.5

proc macro_size {lef} {
    set channel [open $lef]
    set text [read $channel]
    close $channel
    if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height]} {
        error "$lef gives no SIZE"
    }
    return [list $width $height]
}
lassign [macro_size $port_lef] port_width port_height
lassign [macro_size $bank_lef] bank_width bank_height

# The partition row along the south edge sets the width, unless the west column, the bank
# field and the notch need more. The channels then open up to their limit.
set port_row [expr {$port_count * $port_width + ($port_count - 1) * $port_channel}]
set width [expr {$port_row + 2 * $port_row_margin}]
set pair_width [expr {2 * $bank_width}]
set bank_keep_out [lindex [dict get $keep_outs fakeram_256x128] 0]
set field_width [expr {$group_count * $pair_width + ($group_count + 1) * $bank_channel + 2 * $bank_keep_out}]
set arm_width [expr {$west_column + $field_width + $notch_clearance}]
if {$arm_width > (1 - $notch_width_share) * $width} {
    set width [expr {$arm_width / (1 - $notch_width_share)}]
    set spare [expr {$width - 2 * $port_row_margin - $port_count * $port_width}]
    set port_channel [expr {min($port_channel_limit, $spare / ($port_count - 1))}]
}
set width [expr {ceil($width / 0.054) * 0.054}]
set port_row [expr {$port_count * $port_width + ($port_count - 1) * $port_channel}]
set port_row_margin [expr {($width - $port_row) / 2}]

# Partitions, corridor and bank field stack up from the south edge. The notch takes the
# upper half, and the block grows if the corridor would reach into it.
set corridor_top [expr {$south_gap + $port_height + $corridor}]
set field_bottom [expr {$corridor_top + $bank_field_margin}]
set field_top [expr {$field_bottom + 2 * $bank_height + $bank_row_gap + $bank_field_margin}]
set height [expr {max($field_top + $north_margin, $corridor_top / (1 - $notch_height_share))}]
set height [expr {ceil($height / 0.27) * 0.27}]
set notch_x [expr {round($width * (1 - $notch_width_share) / 0.054) * 0.054}]
set notch_y [expr {round($height * (1 - $notch_height_share) / 0.27) * 0.27}]

# Routing and pins
set top_routing_layer M7
set west_pin_layers {M4 M6}
# The lane and release pins are on M3, the layer of the partition pins above them. On M5 and M7
# each of their nets needed a via stack within the partition pins' 72 nm pitch, and the router
# found no path (DRT-0255, run ems_route_03). Each stands five M3 tracks west of its partition pin,
# under the die-side pin of its port buffer.
set south_pin_layers {M3}
set south_pin_tracks 5
set notch_west_pin_layers {M4 M6}
set notch_south_pin_layers {M5 M7}
set pin_sides {
    west {core_clk core_rst_n wr_* ring_* scan_*}
    south {rx_clk* rx_rst_n* rx_data* rx_valid* rel_*}
    notch_west {hv_*0 hv_*1 hv_*2 hv_*3}
    notch_south {hv_*4 hv_*5 hv_*6 hv_*7}
}
set side_edges [list \
    notch_west [list $notch_x $notch_y $notch_x $height] \
    notch_south [list $notch_x $notch_y $width $notch_y]]

set macro_orientations {
    fakeram_256x128 {R0 MY}
    ems_port {R0}
}

# Power grid
set supply_pin_layer M9

# Placement
set place_density 0.60

# Port buffers of the lanes and releases, in the band under each partition. A lane bit and its
# clock get the same size, so that their delays follow each other over the corners, and BUFx3 left
# the least difference between bits of the sizes tried. A release output drives its 5 fF, and
# BUFx6f keeps it within the 20 ps that the partition's release budget leaves to the top (run
# ems_band_01).
set lane_buffer BUFx3_ASAP7_75t_L
set release_buffer BUFx6f_ASAP7_75t_L

# One free site each side of every cell, in every placement stage. Two passes of detailed routing
# left 13,790 violations, most of them end-of-line keep-out, spacing and shorts on M2 where the
# crossbar's mux cells sat abutted (run ems_route_06), so the padding gives each cell's pins room.
set cell_padding 1
set slvt_limit 0.35

# Scan: the top's chains 32 to 39, seven in core_clk and one in ring_clk
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk}
set first_chain 32
set chain_balance 0.10
