name,figure,value
dvf,bench_event_interval_cycles,504
dvf,bench_lane_latency_cycles,38
dvf,bench_trigger_latency_cycles,960
dvf,cell_area_um2,16972.7
dvf,core_area_um2,34909.2
dvf,die_area_um2,36542.1
dvf,excepted_endpoints,2940
dvf,exceptions,10
dvf,hold_slack_ns,0.003582
dvf,max_delays_ns,6.673
dvf,period_ns,0.891
dvf,power_mw,78.8187
dvf,setup_slack_ns,0.013636
dvf,synth_cells,109370
dvf,timed_endpoints,79540
dvf,wire_length_um,583617
