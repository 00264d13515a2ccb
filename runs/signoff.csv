name,figure,value
rod_port,bench_chain_latency_difference_cycles,14.653
rod_port,bench_cycles,18617
rod_port,bench_readout_words_per_cycle,0.78125
rod_port,cell_area_um2,6196.46
rod_port,core_area_um2,13009.3
rod_port,die_area_um2,13550.2
rod_port,excepted_endpoints,456
rod_port,exceptions,16
rod_port,hold_slack_ns,0.003404
rod_port,max_delays_ns,1
rod_port,period_ns,1
rod_port,power_mw,12.0803
rod_port,setup_slack_ns,0.001734
rod_port,synth_cells,31066
rod_port,timed_endpoints,40182
rod_port,wire_length_um,281826
rod_top,bench_chain_latency_difference_cycles,14.653
rod_top,bench_cycles,18617
rod_top,bench_readout_words_per_cycle,0.78125
rod_top,cell_area_um2,4576.09
rod_top,core_area_um2,154938
rod_top,die_area_um2,156661
rod_top,excepted_endpoints,2473
rod_top,exceptions,24
rod_top,hold_slack_ns,0.006189
rod_top,max_delays_ns,8.5
rod_top,period_ns,1
rod_top,power_mw,166.098
rod_top,setup_slack_ns,0.027572
rod_top,synth_cells,23039
rod_top,timed_endpoints,33615
rod_top,wire_length_um,492193
