# Hand-off timing model of one level at one corner; the slow corner's session also writes the
# abstract LEF and the pin order
source flow/common.tcl
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
source flow/$level/settings.tcl
set handoff $::env(HANDOFF_DIR)
set_thread_count $thread_count

read_db $::env(HANDOFF_DB)
read_libraries $corner
if {$level eq "ems"} {
    # The banks have only a typical view, which serves every corner.
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $handoff/ems_port_$corner.lib
}

# write_timing_model counts the port driver into every arc, so the model is written from the
# hand-off constraints without set_driving_cell. One corner per session keeps the fast model's
# clock-to-output its own.
set sdc $handoff/logs/${design}_views_$corner.sdc
exec grep -v {^set_driving_cell} $handoff/${design}_func.sdc > $sdc
read_constraints $sdc

# The SPEF goes in after the constraints, because OpenSTA times a load set after the parasitics
# wrongly until they are read again. The flow's abstract reads them the other way round and updates
# timing inside its constraints, which leaves the partition's clock-to-output arcs 14.5 ps slow at SS.
read_spef $handoff/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
if {$corner ne "SS"} {
    exit
}

write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# Pin order
# Edges as in the integration notes: pins from south to north on vertical edges and from west to
# east on horizontal ones. A pin on a horizontal routing layer sits on a vertical edge.
set block [ord::get_db_block]
set die [$block getDieArea]
proc microns {value} {
    return [ord::dbu_to_microns $value]
}
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                if {[$box xMin] == [$die xMin]} {
                    set edge west
                } elseif {[$box xMax] == [$die xMax]} {
                    set edge east
                } else {
                    set edge [format "x = %.3f" [microns [$box xMax]]]
                }
                set along $y
            } else {
                if {[$box yMin] == [$die yMin]} {
                    set edge south
                } elseif {[$box yMax] == [$die yMax]} {
                    set edge north
                } else {
                    set edge [format "y = %.3f" [microns [$box yMax]]]
                }
                set along $x
            }
            lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
                [$layer getName] [microns $x] [microns $y]]
        }
    }
}
set channel [open $handoff/${design}_pins.txt w]
puts $channel "# $design pin order from [file tail $::env(HANDOFF_DB)]: pin centres in um, die\
    [format "%.3f x %.3f" [microns [$die dx]] [microns [$die dy]]]"
puts $channel [format "%-12s %5s  %-20s %-9s %-5s %10s %10s" edge order pin direction layer x y]
set previous ""
foreach pin [lsort -dictionary -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin edge along name direction layer x y
    set order [expr {$edge eq $previous ? $order + 1 : 1}]
    set previous $edge
    puts $channel [format "%-12s %5d  %-20s %-9s %-5s %10.3f %10.3f" $edge $order $name $direction $layer $x $y]
}
close $channel
