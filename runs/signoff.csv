name,figure,value
tsu,bench_intake_latency_cycles,10
tsu,bench_mtasks_per_s,359.18
tsu,bench_wake_latency_cycles,9
tsu,cell_area_um2,21037.4
tsu,core_area_um2,57088.3
tsu,die_area_um2,59228.9
tsu,excepted_endpoints,356
tsu,exceptions,10
tsu,hold_slack_ns,-0.00166
tsu,max_delays_ns,13.176
tsu,period_ns,1.176
tsu,power_mw,143.009
tsu,setup_slack_ns,-0.019375
tsu,synth_cells,136894
tsu,timed_endpoints,89624
tsu,wire_length_um,1.4523e+06
