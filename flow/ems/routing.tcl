# ems detailed routing: the router's passes, what is done with violations left after them, and
# the violation reports. Read by the route and ECO stages only, so that a change here reruns
# nothing before them.

# Passes
# route_end_iter is the router's last search-and-repair pass (0 is the first), eco_route_end_iter
# the same for the ECO stages' route of the nets that they change. The first full pass takes the
# top to GDS however dirty it is, so that sign-off reports on it: the middle of the corridor is
# over-full on M2 to M4 (run ems_route_04), two passes took the violations from 56,623 to 25,206
# and a third barely lowered them, so the layout goes on after two passes with its violations
# in route_violations.txt, and sign-off's drc reports them. A clean route sets
# route_violations_allowed to 0 and the passes back to 64.
set route_end_iter 1
set eco_route_end_iter 0
set route_violations_allowed 1

# ECO repair
# On the unclean route the router's ECO pass did not keep to the nets that the shift ECO changed:
# it took up the whole top again, counted 3.47 million violations at 60% of its first pass and
# held 43 GB of the machine's 47 when it was stopped (run ems_route_05). Until the route is
# clean, the ECO stages report timing on extracted parasitics and pass the database through
# unrepaired, and the misses stand as sign-off reports them.
set eco_repair 0

# Detailed-routing violations in the router's report: each marker is a "violation type" line with
# its sources and one bounding box. A report that is missing, or whose markers lack a box, stops
# the stage. No report file means the router found nothing.
proc read_violations {path} {
    if {![file exists $path]} {
        return {}
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set markers {}
    set type ""
    foreach line [split $text \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            continue
        } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            if {$type eq ""} {
                error "$path: a box without a violation type: $line"
            }
            lappend markers [list $type $layer $x1 $y1]
            set type ""
        } elseif {[regexp {^\s*(srcs:|comment:)} $line] || [string trim $line] eq ""} {
            continue
        } else {
            error "$path: line not understood: $line"
        }
    }
    if {$type ne ""} {
        error "$path: the last violation has no box"
    }
    return $markers
}

proc count_violations {path} {
    return [llength [read_violations $path]]
}

# Count, the commonest types by layer, and the 20 um squares that hold most of them
proc write_violation_summary {path report} {
    set markers [read_violations $report]
    set kinds {}
    set squares {}
    foreach marker $markers {
        lassign $marker type layer x y
        dict incr kinds "$type on $layer"
        set square [format "x %d-%d y %d-%d um" [expr {int($x / 20) * 20}] [expr {int($x / 20) * 20 + 20}] \
            [expr {int($y / 20) * 20}] [expr {int($y / 20) * 20 + 20}]]
        dict incr squares $square
    }
    set channel [open $path w]
    puts $channel "violations [llength $markers]"
    puts $channel "\nCommonest kinds"
    foreach {kind count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $kinds] 0 59] {
        puts $channel "$kind: $count"
    }
    puts $channel "\n20 um squares with most markers"
    foreach {square count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $squares] 0 39] {
        puts $channel "$square: $count"
    }
    close $channel
}
