# Clock insertion of the routed ems_port from its own core_clk pin, for the top's tree (run with sta)
source flow/common.tcl
source flow/ems/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set port_dir [file dirname $port_lef]
set reports $build_dir/reports
file mkdir $reports

source flow/ems_port/settings.tcl
source flow/ems_port/reports.tcl

# Both corners, as flow/ems_port/corners.tcl reads them, less the message settings that only OpenROAD has
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
}
read_verilog $port_dir/final.v
link_design ems_port
read_spef $port_dir/final.spef

# The partition's own report counts the driving cell of its constraints into every clock path,
# about 25 ps at SS, where the top drives the pin from its own tree. Here the pin is driven by the
# buffer that the top's tree puts beside it, for its slew, and that buffer's delay is taken off
# again, so that the figures count from the pin as flat timing does. OpenSTA puts a driving cell's
# delay on the wires to the pin's loads, so the delay is the loads' arrival with the buffer less
# their arrival from an ideal edge.
set sdc $reports/port_clock.sdc
exec grep -v {^set_driving_cell} constraints/ems_port_func.sdc > $sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc load_arrival {} {
    set loads [lsearch -all -inline -not -exact [lmap pin [get_pins -of_objects [get_nets core_clk]] {
        expr {[get_property $pin direction] eq "input" ? $pin : ""}}] ""]
    sta::worst_slack_cmd max
    set sums {}
    foreach pin $loads {
        dict for {corner seconds} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk] {
            dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $seconds * 1e12 / [llength $loads]}]
        }
    }
    return $sums
}
set ideal [load_arrival]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
set driven [load_arrival]

write_clock_report $reports/port_clock_driven.txt
set channel [open $reports/port_clock_driven.txt]
set text [read $channel]
close $channel
set lines {}
foreach corner {SS FF} {
    set pattern "core_clk $corner insertion min (\\S+) mean (\\S+) max (\\S+) ps over (\\d+) registers"
    if {![regexp $pattern $text -> low mean high count]} {
        error "write_clock_report gave no core_clk insertion at $corner"
    }
    if {![regexp "core_clk $corner port registers \\d+, farthest from the mean \\S+ ps\[^\n\]*" $text port_line]} {
        error "write_clock_report gave no core_clk port registers at $corner"
    }
    set offset [expr {[dict get $driven $corner] - [dict get $ideal $corner]}]
    lappend lines [format "core_clk %s insertion min %.1f mean %.1f max %.1f ps over %d registers, from the pin" \
        $corner [expr {$low - $offset}] [expr {$mean - $offset}] [expr {$high - $offset}] $count] $port_line \
        [format "core_clk %s BUFx8_ASAP7_75t_L at the pin %.1f ps, taken off" $corner $offset]
}
set channel [open $reports/port_clock.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
