name,figure,value
bond_engine,bench_min_port_mbps,1130.5
bond_engine,cell_area_um2,1.48738e+06
bond_engine,core_area_um2,8.49809e+06
bond_engine,die_area_um2,8.88407e+06
bond_engine,excepted_endpoints,70
bond_engine,exceptions,8
bond_engine,hold_slack_ns,0.102264
bond_engine,max_delays_ns,11.0765
bond_engine,period_ns,7.0765
bond_engine,power_mw,184.728
bond_engine,setup_slack_ns,0.117995
bond_engine,synth_cells,49445
bond_engine,timed_endpoints,70834
bond_engine,wire_length_um,7.74175e+06
bond_engine_eco,bench_min_port_mbps,1130.5
bond_engine_eco,cell_area_um2,1.4519e+06
bond_engine_eco,core_area_um2,8.49809e+06
bond_engine_eco,die_area_um2,8.88407e+06
bond_engine_eco,excepted_endpoints,70
bond_engine_eco,exceptions,8
bond_engine_eco,hold_slack_ns,0.069392
bond_engine_eco,max_delays_ns,11.0765
bond_engine_eco,period_ns,7.0765
bond_engine_eco,power_mw,184.125
bond_engine_eco,setup_slack_ns,0.141027
bond_engine_eco,synth_cells,49280
bond_engine_eco,timed_endpoints,70816
bond_engine_eco,wire_length_um,7.28279e+06
bond_port,bench_min_port_mbps,1130.5
bond_port,cell_area_um2,431669
bond_port,core_area_um2,1.14394e+06
bond_port,die_area_um2,1.1603e+06
bond_port,excepted_endpoints,422
bond_port,exceptions,10
bond_port,hold_slack_ns,0.036264
bond_port,max_delays_ns,10.0765
bond_port,period_ns,7.0765
bond_port,power_mw,28.5618
bond_port,setup_slack_ns,0.85352
bond_port,synth_cells,17556
bond_port,timed_endpoints,22863
bond_port,wire_length_um,1.14508e+06
bond_port_eco,bench_min_port_mbps,1130.5
bond_port_eco,cell_area_um2,436077
bond_port_eco,core_area_um2,1.14394e+06
bond_port_eco,die_area_um2,1.1603e+06
bond_port_eco,excepted_endpoints,410
bond_port_eco,exceptions,10
bond_port_eco,hold_slack_ns,0.079481
bond_port_eco,max_delays_ns,10.0765
bond_port_eco,period_ns,7.0765
bond_port_eco,power_mw,28.3624
bond_port_eco,setup_slack_ns,0.583952
bond_port_eco,synth_cells,17582
bond_port_eco,timed_endpoints,22789
bond_port_eco,wire_length_um,1.14623e+06
