name,figure,value
rx_port,bench_syndrome_interval_cycles,1.896
rx_port,cell_area_um2,3113.92
rx_port,core_area_um2,4829.84
rx_port,die_area_um2,5141.27
rx_port,die_aspect_ratio,1.4977
rx_port,excepted_endpoints,919
rx_port,exceptions,7
rx_port,hold_slack_ns,0.001956
rx_port,max_delays_ns,1.5
rx_port,period_ns,1
rx_port,power_mw,3.05469
rx_port,setup_slack_ns,0.090747
rx_port,synth_cells,11992
rx_port,timed_endpoints,23019
rx_port,wire_length_um,106889
sgu_top,bench_syndrome_interval_cycles,1.896
sgu_top,cell_area_um2,6863.74
sgu_top,core_area_um2,59330.9
sgu_top,die_area_um2,60409.9
sgu_top,die_aspect_ratio,1.50027
sgu_top,excepted_endpoints,292
sgu_top,exceptions,7
sgu_top,hold_slack_ns,0.00651
sgu_top,max_delays_ns,1
sgu_top,period_ns,1
sgu_top,power_mw,93.5054
sgu_top,setup_slack_ns,0.010331
sgu_top,synth_cells,38108
sgu_top,timed_endpoints,30326
sgu_top,wire_length_um,637484
