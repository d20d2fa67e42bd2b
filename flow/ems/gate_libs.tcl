# ems: the clock gates' Liberty as sign-off times them, for the ECO stages
# The kit's sequential Liberty gives each clock gate's falling CLK-to-GCLK arc the condition
# (ENA) + (!ENA * SE). With the test enable held at 1 in the scan shift mode, OpenSTA then passes
# no clock edge through a gate and leaves every register behind one untimed: on the shift ECO's
# route, timing with the kit's files found no path into port_enable[1]_reg/D, and with the
# condition taken out of those arcs, as in the sign-off command's copy of the files, -29.56 ps
# of hold at FF, where sign-off found -29.6 ps (run ems_signoff_03). The ECO stages read run-time
# copies of the sequential files, written to the build folder without the condition on those
# arcs; its other uses (pulse width, internal power) stay, and the kit's files are not changed.
# Sourced after common.tcl and before the corners are read.
set gate_condition {when : "(ENA) + (!ENA * SE)";}

proc gate_lib_copy {path} {
    global build_dir gate_condition
    set folder $build_dir/liberty
    file mkdir $folder
    set copy $folder/[file tail $path]
    set channel [open $path]
    set text [read $channel]
    close $channel
    set lines [split $text \n]
    set count 0
    for {set index 1} {$index < [llength $lines]} {incr index} {
        if {[string trim [lindex $lines $index]] eq $gate_condition
            && [string trim [lindex $lines [expr {$index - 1}]]] eq "timing_type : combinational_fall;"} {
            lset lines $index ""
            incr count
        }
    }
    set stripped [join $lines \n]
    if {$count == 0} {
        error "$path has no clock-gate condition to take out; the kit's files are not the ones this copy was written for"
    }
    set channel [open $copy.new w]
    puts -nonewline $channel $stripped
    close $channel
    file rename -force $copy.new $copy
    puts "gate libs: [file tail $path] without $count clock-gate conditions"
    return $copy
}

rename corner_libs kit_corner_libs
proc corner_libs {corner {flavours ""}} {
    set files {}
    foreach path [kit_corner_libs $corner $flavours] {
        if {[string match *_SEQ_* [file tail $path]]} {
            lappend files [gate_lib_copy $path]
        } else {
            lappend files $path
        }
    }
    return $files
}
