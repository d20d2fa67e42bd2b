# ems detailed routing: the router's passes, what is done with violations left after them, and
# the violation reports. Read by the route and ECO stages only, so that a change here reruns
# nothing before them. The ECO's own settings are in its script, so that they rerun no route.

# Passes
# route_end_iter is the router's last search-and-repair pass (0 is the first). Two passes were
# the rule while the corridor and the gap between the bank rows were over-full (runs ems_route_04 to
# ems_route_06): they took the top to GDS for sign-off to report on, but said nothing of where
# the router would end. The router now runs its stock 64 passes, and a report of the remaining
# markers every eight passes shows whether the count still falls. Violations left at the end
# are still written out, and the layout goes on to sign-off with them.
set route_end_iter 63
set route_report_step 8
set route_violations_allowed 1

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
