name,figure,value
dvf,bench_event_interval_cycles,504
dvf,bench_lane_latency_cycles,38
dvf,bench_trigger_latency_cycles,960
dvf,cell_area_um2,15423
dvf,core_area_um2,34909.2
dvf,die_area_um2,36542.1
dvf,excepted_endpoints,1782
dvf,exceptions,10
dvf,hold_slack_ns,-0.015291
dvf,max_delays_ns,6.673
dvf,period_ns,0.891
dvf,power_mw,70.4819
dvf,setup_slack_ns,0.008829
dvf,synth_cells,100465
dvf,timed_endpoints,66444
dvf,wire_length_um,557833
