name,figure,value
loupe_awb,bench_cycles,7844
loupe_awb,bench_latency_cycles,31
loupe_awb,bench_throughput_mpix_s,850
loupe_awb,cell_area_um2,7601.08
loupe_awb,core_area_um2,19560.5
loupe_awb,die_area_um2,21245.8
loupe_awb,excepted_endpoints,56
loupe_awb,exceptions,12
loupe_awb,hold_slack_ns,0.005435
loupe_awb,max_delays_ns,3.528
loupe_awb,period_ns,1.176
loupe_awb,power_mw,37.155
loupe_awb,setup_slack_ns,0.006848
loupe_awb,synth_cells,48868
loupe_awb,timed_endpoints,28950
loupe_awb,wire_length_um,313511
