# Bad input for the scan shift check: two neighbouring flops of a chain trade their SI nets in the netlist.
# The first of them then shifts its own output, and the chain comes out one stage short.
foreach {index chain} $chains {
    lassign [lrange [lindex $chain 1] 1 2] second third
    if {[lindex $second 2] in {rise fall} && [lindex $third 2] in {rise fall}} {
        break
    }
}
set second_si [[$block findInst [lindex $second 0]] findITerm SI]
set third_si [[$block findInst [lindex $third 0]] findITerm SI]
set second_net [$second_si getNet]
set third_net [$third_si getNet]
$second_si disconnect
$third_si disconnect
$second_si connect $third_net
$third_si connect $second_net
puts "chain $index: SI nets of [lindex $second 0] and [lindex $third 0] swapped"
