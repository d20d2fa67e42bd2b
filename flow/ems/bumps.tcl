# ems bump sites for the sign-off drop analysis, written to signoff/ems_power.toml
source flow/common.tcl
source flow/ems/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set output [expr {[info exists ::env(BUMPS_TOML)] ? $::env(BUMPS_TOML) : "signoff/ems_power.toml"}]

read_db $build_dir/pdn.odb
set block [ord::get_db_block]

# One VDD and one VSS pad of 16 um in every 50 x 50 um cell, each fed at five points along its M9 strap
set bump_pitch 50.0
set pad_size 16.0
set feed_points 5

# M9 straps of each supply: {x_centre y_min y_max}
proc straps {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        }
    }
    if {![llength $straps]} {
        error "$net_name has no M9 straps"
    }
    return $straps
}

# The strap nearest x that passes under a pad centred at y
proc nearest_strap {straps x y half} {
    set best {}
    foreach strap $straps {
        lassign $strap strap_x low high
        if {$low > $y || $high < $y} {
            continue
        }
        if {$best eq {} || abs($strap_x - $x) < abs([lindex $best 0] - $x)} {
            set best $strap
        }
    }
    return $best
}

# The part of a cell that lies in the L: the cell less the notch, or the larger of the two
# rectangles that remain where the notch cuts a corner off. Empty when nothing of it is left.
proc cell_in_die {left bottom right top} {
    global width height notch_x notch_y
    set right [expr {min($right, $width)}]
    set top [expr {min($top, $height)}]
    if {$right <= $notch_x || $top <= $notch_y} {
        return [list $left $bottom $right $top]
    }
    if {$left >= $notch_x && $bottom >= $notch_y} {
        return {}
    }
    set below [list $left $bottom $right [expr {max($bottom, $notch_y)}]]
    set beside [list $left $bottom [expr {max($left, $notch_x)}] $top]
    lassign $below x0 y0 x1 y1
    set below_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    lassign $beside x0 y0 x1 y1
    return [expr {$below_area >= ($x1 - $x0) * ($y1 - $y0) ? $below : $beside}]
}

# The grid starts at the block's origin and covers the bounding box. Each cell that holds part of the L
# gets its two pads in that part, VDD in its west half and VSS in its east half, or VDD in its south
# half and VSS in its north half where the part is less than two pads wide.
set columns [expr {int(ceil($width / $bump_pitch))}]
set rows [expr {int(ceil($height / $bump_pitch))}]
set half [expr {$pad_size / 2}]
set sources [dict create VDD {} VSS {}]
set bumps 0
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set part [cell_in_die [expr {$column * $bump_pitch}] [expr {$row * $bump_pitch}] \
            [expr {($column + 1) * $bump_pitch}] [expr {($row + 1) * $bump_pitch}]]
        if {![llength $part]} {
            continue
        }
        lassign $part left bottom right top
        set cell_width [expr {$right - $left}]
        set cell_height [expr {$top - $bottom}]
        if {$cell_width >= 2 * $pad_size && $cell_height >= $pad_size} {
            set quarter [expr {$cell_width / 4}]
            set pads [list [expr {$left + $quarter}] [expr {($bottom + $top) / 2}] [expr {$right - $quarter}] [expr {($bottom + $top) / 2}]]
        } elseif {$cell_width >= $pad_size && $cell_height >= 2 * $pad_size} {
            set quarter [expr {$cell_height / 4}]
            set pads [list [expr {($left + $right) / 2}] [expr {$bottom + $quarter}] [expr {($left + $right) / 2}] [expr {$top - $quarter}]]
        } else {
            incr skipped
            continue
        }
        foreach net {VDD VSS} {target y} $pads {
            set strap [nearest_strap [straps $net] $target $y $half]
            if {$strap eq {}} {
                error "no $net strap under a pad at ($target, $y)"
            }
            lassign $strap strap_x strap_low strap_high
            if {$strap_x < $left - $half || $strap_x > $right + $half} {
                error "the $net strap nearest ($target, $y) lies outside its cell"
            }
            for {set point 0} {$point < $feed_points} {incr point} {
                set point_y [expr {min(max($y - $half + $point * $pad_size / ($feed_points - 1), $strap_low), $strap_high)}]
                set source [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                if {$source ni [dict get $sources $net]} {
                    dict lappend sources $net $source
                }
            }
        }
        incr bumps
    }
}
if {$bumps == 0} {
    error "no bump cell fits the outline"
}

set channel [open $output w]
puts $channel "# Generated by flow/ems/bumps.tcl from the top's power grid: $bumps bump cells of $bump_pitch um,"
puts $channel "# each with a $pad_size um VDD and VSS pad fed at $feed_points points along its M9 strap."
puts $channel "\[power\]"
foreach net {VDD VSS} {
    puts $channel "sources.$net = \["
    foreach source [dict get $sources $net] {
        puts $channel "    $source,"
    }
    puts $channel "\]"
}
close $channel
puts "bumps: $bumps cells written to $output, $skipped cells too small for a pair of pads"
