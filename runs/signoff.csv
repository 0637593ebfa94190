name,figure,value
dvf,bench_event_interval_cycles,504
dvf,bench_lane_latency_cycles,38
dvf,bench_trigger_latency_cycles,960
dvf,cell_area_um2,17087.4
dvf,core_area_um2,34909.2
dvf,die_area_um2,36542.1
dvf,excepted_endpoints,2934
dvf,exceptions,10
dvf,hold_slack_ns,0.005222
dvf,max_delays_ns,6.673
dvf,period_ns,0.891
dvf,power_mw,80.1271
dvf,setup_slack_ns,0.001441
dvf,synth_cells,108841
dvf,timed_endpoints,79392
dvf,wire_length_um,590929
