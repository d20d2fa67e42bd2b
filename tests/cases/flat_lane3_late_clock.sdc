# Read after the flat constraints: one lane 3 capture flop clocked 150 ps late, which flat timing and the lane report must reject

set capture [lindex [get_fanout -from [get_ports {rx_data3[0]}] -endpoints_only -flat] 0]
set late_pin [get_pins [file dirname [get_full_name $capture]]/CLK]
set leaf_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
set_assigned_delay -net -from $leaf_driver -to $late_pin 150
