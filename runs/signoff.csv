name,figure,value
ems_port,bench_cycles_per_vector,2
ems_port,bench_cycles_per_vector_random,2
ems_port,cell_area_um2,2743.59
ems_port,core_area_um2,4201.31
ems_port,die_area_um2,4369.8
ems_port,excepted_endpoints,2210
ems_port,exceptions,12
ems_port,hold_slack_ns,0.005719
ems_port,max_delays_ns,3.8333
ems_port,period_ns,0.8333
ems_port,power_mw,5.17604
ems_port,setup_slack_ns,0.010458
ems_port,synth_cells,11404
ems_port,timed_endpoints,20748
ems_port,wire_length_um,121483
