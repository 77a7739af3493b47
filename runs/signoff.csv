name,figure,value
tsu,bench_intake_latency_cycles,10
tsu,bench_mtasks_per_s,425.17
tsu,bench_wake_latency_cycles,9
tsu,cell_area_um2,22810.9
tsu,core_area_um2,64079.2
tsu,die_area_um2,66344.8
tsu,excepted_endpoints,51148
tsu,exceptions,10
tsu,hold_slack_ns,0.005244
tsu,max_delays_ns,13.176
tsu,period_ns,1.176
tsu,power_mw,148.529
tsu,setup_slack_ns,0.000341
tsu,synth_cells,150560
tsu,timed_endpoints,125786
tsu,wire_length_um,1.62598e+06
tsu_revb,bench_intake_latency_cycles,10
tsu_revb,bench_mtasks_per_s,425.17
tsu_revb,bench_wake_latency_cycles,9
tsu_revb,cell_area_um2,22589.8
tsu_revb,core_area_um2,64079.2
tsu_revb,die_area_um2,66344.8
tsu_revb,excepted_endpoints,51028
tsu_revb,exceptions,10
tsu_revb,hold_slack_ns,0.005582
tsu_revb,max_delays_ns,13.176
tsu_revb,period_ns,1.176
tsu_revb,power_mw,148.577
tsu_revb,setup_slack_ns,0.000174
tsu_revb,synth_cells,150081
tsu_revb,timed_endpoints,125606
tsu_revb,wire_length_um,1.53428e+06
