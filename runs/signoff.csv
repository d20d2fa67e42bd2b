name,figure,value
ems_port,bench_cycles_per_vector,2
ems_port,bench_cycles_per_vector_random,2
ems_port,cell_area_um2,2733.92
ems_port,core_area_um2,4201.31
ems_port,die_area_um2,4369.8
ems_port,excepted_endpoints,2158
ems_port,exceptions,12
ems_port,hold_slack_ns,0.006135
ems_port,max_delays_ns,3.8333
ems_port,period_ns,0.8333
ems_port,power_mw,4.91886
ems_port,setup_slack_ns,0.005953
ems_port,synth_cells,11354
ems_port,timed_endpoints,20556
ems_port,wire_length_um,115053
