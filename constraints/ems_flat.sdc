# ems flat timing: read after the top's functional constraints (the hand-off's ems_func.sdc)

# Lane crossings inside the partitions
# The lane FIFO's pointers and event counts cross between each lane clock and core_clk as Gray codes
# through synchronizers, bounded as in the partition's own constraints. The top's constraints leave
# them out, since the partition's views hide these paths and a bound that matches no path is an error.
foreach lane {0 1 2 3 4 5 6 7} {
    set_max_delay 833.3 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    # A synchronizer's first stage has no hold relation to the launching clock.
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
