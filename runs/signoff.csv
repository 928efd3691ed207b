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
thc-1.1,bench_rx_latency_cycles,4
thc-1.1,bench_sample_cycles,12
thc-1.1,bench_update_cycles,3072
thc-1.1,cell_area_um2,14166.5
thc-1.1,core_area_um2,29023.8
thc-1.1,die_area_um2,30520.5
thc-1.1,excepted_endpoints,354
thc-1.1,exceptions,17
thc-1.1,hold_slack_ns,0.007295
thc-1.1,max_delays_ns,4.38115
thc-1.1,period_ns,0.678168
thc-1.1,power_mw,137.109
thc-1.1,setup_slack_ns,0.011909
thc-1.1,synth_cells,83450
thc-1.1,timed_endpoints,60394
thc-1.1,wire_length_um,555066
thc-1.2,bench_rx_latency_cycles,4
thc-1.2,bench_sample_cycles,12
thc-1.2,bench_update_cycles,3072
thc-1.2,cell_area_um2,14044.7
thc-1.2,core_area_um2,29023.8
thc-1.2,die_area_um2,30520.5
thc-1.2,excepted_endpoints,354
thc-1.2,exceptions,17
thc-1.2,hold_slack_ns,0.007444
thc-1.2,max_delays_ns,4.37602
thc-1.2,period_ns,0.678168
thc-1.2,power_mw,97.8155
thc-1.2,setup_slack_ns,0.017906
thc-1.2,synth_cells,82775
thc-1.2,timed_endpoints,60424
thc-1.2,wire_length_um,554037
thc-1.2.1,bench_rx_latency_cycles,4
thc-1.2.1,bench_sample_cycles,12
thc-1.2.1,bench_update_cycles,3072
thc-1.2.1,cell_area_um2,14044.8
thc-1.2.1,core_area_um2,29023.8
thc-1.2.1,die_area_um2,30520.5
thc-1.2.1,excepted_endpoints,606
thc-1.2.1,exceptions,17
thc-1.2.1,hold_slack_ns,0.007444
thc-1.2.1,max_delays_ns,14.6623
thc-1.2.1,period_ns,0.678168
thc-1.2.1,power_mw,97.8155
thc-1.2.1,setup_slack_ns,0.017906
thc-1.2.1,synth_cells,82775
thc-1.2.1,timed_endpoints,75137
thc-1.2.1,wire_length_um,554039
thc-1.2.2,bench_rx_latency_cycles,4
thc-1.2.2,bench_sample_cycles,12
thc-1.2.2,bench_update_cycles,3072
thc-1.2.2,cell_area_um2,14044.8
thc-1.2.2,core_area_um2,29023.8
thc-1.2.2,die_area_um2,30520.5
thc-1.2.2,excepted_endpoints,606
thc-1.2.2,exceptions,17
thc-1.2.2,hold_slack_ns,0.007445
thc-1.2.2,max_delays_ns,14.6643
thc-1.2.2,period_ns,0.678168
thc-1.2.2,power_mw,97.8235
thc-1.2.2,setup_slack_ns,0.017909
thc-1.2.2,synth_cells,82775
thc-1.2.2,timed_endpoints,75137
thc-1.2.2,wire_length_um,553868
thc-1.3,bench_rx_latency_cycles,4
thc-1.3,bench_sample_cycles,12
thc-1.3,bench_update_cycles,3072
thc-1.3,cell_area_um2,14064.2
thc-1.3,core_area_um2,29023.8
thc-1.3,die_area_um2,30520.5
thc-1.3,excepted_endpoints,609
thc-1.3,exceptions,17
thc-1.3,hold_slack_ns,0.008156
thc-1.3,max_delays_ns,14.6571
thc-1.3,period_ns,0.678168
thc-1.3,power_mw,97.5139
thc-1.3,setup_slack_ns,0.015333
thc-1.3,synth_cells,82959
thc-1.3,timed_endpoints,75162
thc-1.3,wire_length_um,553403
