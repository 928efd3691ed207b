name,figure,value
thc,bench_rx_latency_cycles,4
thc,bench_sample_cycles,12
thc,bench_update_cycles,3072
thc,cell_area_um2,13970.6
thc,core_area_um2,29023.8
thc,die_area_um2,30520.5
thc,excepted_endpoints,354
thc,exceptions,17
thc,hold_slack_ns,0.008252
thc,max_delays_ns,4.34161
thc,period_ns,0.678168
thc,power_mw,135.042
thc,setup_slack_ns,0.014763
thc,synth_cells,82688
thc,timed_endpoints,60394
thc,wire_length_um,546478
