# ems flat constraints with one lane 3 capture flop clocked 150 ps late, which the flat timing check must reject
source constraints/ems_flat.sdc

set capture [lindex [get_fanout -from [get_ports {rx_data3[0]}] -endpoints_only -flat] 0]
set late_pin [get_pins [file dirname [get_full_name $capture]]/CLK]
set leaf_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
set_assigned_delay -net -from $leaf_driver -to $late_pin 150
