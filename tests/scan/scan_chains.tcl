# Netlist and scan chain description of a placed database, for the scan shift bench
set odb $::env(SCAN_ODB)
set out_dir $::env(SCAN_DIR)
file mkdir $out_dir
read_db $odb
set block [ord::get_db_block]

# Lengths and inversions of the chains inside hardened blocks, read from the blocks' own descriptions
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
    foreach description $::env(SCAN_BLOCK_CHAINS) {
        set file [open $description]
        set master [string trim [gets $file]]
        while {[gets $file line] >= 0} {
            if {[regexp {^chain (\d+) \S+ \S+ length (\d+) inversions (\d+)$} $line -> index length inversions]} {
                dict set block_chains $master $index [list $length $inversions]
            }
        }
        close $file
    }
}

# Walk back from a scan_out port through flops (SI), buffers and inverters to a scan_in port.
# Each stage is {instance master kind flops}, where kind is rise, fall or the block's chain index.
proc trace_chain {out_port} {
    global block block_chains
    set stages {}
    set inversions 0
    set buffers 0
    set net [[$block findBTerm $out_port] getNet]
    set steps 0
    set limit [expr {[llength [$block getInsts]] + 1}]
    while {1} {
        if {[incr steps] > $limit} {
            error "$out_port runs into a loop"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] [lreverse $stages] $inversions $buffers]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "$out_port: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {![regexp {^scan_out\[(\d+)\]$} $pin -> index] || ![dict exists $block_chains $master $index]} {
                error "$out_port: block [$inst getName] pin $pin has no chain description"
            }
            lassign [dict get $block_chains $master $index] length block_inversions
            lappend stages [list [$inst getName] $master $index $length]
            incr inversions $block_inversions
            set net [[$inst findITerm "scan_in\[$index\]"] getNet]
        } elseif {[$inst findITerm SI] ne "NULL"} {
            set kind [expr {[string match SDFL* $master] ? "fall" : "rise"}]
            lappend stages [list [$inst getName] $master $kind 1]
            if {$pin eq "QN"} {
                incr inversions
            }
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master -> type]} {
            incr buffers
            if {$type eq "INV"} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            error "$out_port: [$inst getName] ($master) sits in the chain"
        }
        if {$net eq "NULL"} {
            error "$out_port: [$inst getName] has an open scan input"
        }
    }
}

# Trace every chain
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set chains $index [trace_chain [$bterm getName]]
    }
}
set chains [lsort -integer -stride 2 -index 0 $chains]

# Every scan flop must sit on exactly one chain.
set on_chain {}
dict for {index chain} $chains {
    foreach stage [lindex $chain 1] {
        if {[lindex $stage 2] in {rise fall}} {
            dict incr on_chain [lindex $stage 0]
        }
    }
}
set missing {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
        lappend missing [$inst getName]
    }
}
dict for {name count} $on_chain {
    if {$count > 1} {
        error "$name sits on $count chains"
    }
}
if {[llength $missing]} {
    error "[llength $missing] scan flops are on no chain, first [lrange $missing 0 4]"
}

# Description
set file [open $out_dir/chains.txt w]
puts $file [$block getName]
dict for {index chain} $chains {
    lassign $chain in_port stages inversions buffers
    set length 0
    foreach stage $stages {
        incr length [lindex $stage 3]
    }
    puts $file "chain $index $in_port scan_out\[$index\] length $length inversions $inversions"
    foreach stage $stages {
        puts $file "  [lrange $stage 0 2]"
    }
    puts [format "chain %d: %d stages from %s, %d inversions, %d buffers and inverters" \
        $index $length $in_port $inversions $buffers]
}
close $file

# A deliberate fault goes into the netlist only, after the description is written.
if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
    source $::env(SCAN_FAULT)
}

# Netlist without the cells that have no signal pins (tap cells, fillers)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
