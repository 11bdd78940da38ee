name,figure,value
hortensia_ibt,bench_events_per_s,468769
hortensia_ibt,cell_area_um2,812434
hortensia_ibt,core_area_um2,3.94258e+06
hortensia_ibt,die_area_um2,4.03015e+06
hortensia_ibt,excepted_endpoints,1476
hortensia_ibt,exceptions,12
hortensia_ibt,hold_slack_ns,-0.887748
hortensia_ibt,max_delays_ns,8
hortensia_ibt,period_ns,8.333
hortensia_ibt,power_mw,80.8413
hortensia_ibt,setup_slack_ns,0.740831
hortensia_ibt,synth_cells,26061
hortensia_ibt,timed_endpoints,56700
hortensia_ibt,wire_length_um,2.25556e+06
hortensia_ibt_compact,bench_events_per_s,468769
hortensia_ibt_compact,bench_report_latency_cycles,520
hortensia_ibt_compact,cell_area_um2,826757
hortensia_ibt_compact,core_area_um2,3.34386e+06
hortensia_ibt_compact,die_area_um2,3.42453e+06
hortensia_ibt_compact,excepted_endpoints,1476
hortensia_ibt_compact,exceptions,12
hortensia_ibt_compact,hold_slack_ns,0.088312
hortensia_ibt_compact,max_delays_ns,8
hortensia_ibt_compact,period_ns,8.333
hortensia_ibt_compact,power_mw,80.7505
hortensia_ibt_compact,setup_slack_ns,0.685451
hortensia_ibt_compact,synth_cells,26325
hortensia_ibt_compact,timed_endpoints,57235
hortensia_ibt_compact,wire_length_um,2.43788e+06
hortensia_ibt_eco1,bench_events_per_s,468769
hortensia_ibt_eco1,cell_area_um2,816128
hortensia_ibt_eco1,core_area_um2,3.94258e+06
hortensia_ibt_eco1,die_area_um2,4.03015e+06
hortensia_ibt_eco1,excepted_endpoints,1476
hortensia_ibt_eco1,exceptions,12
hortensia_ibt_eco1,hold_slack_ns,-0.881579
hortensia_ibt_eco1,max_delays_ns,8
hortensia_ibt_eco1,period_ns,8.333
hortensia_ibt_eco1,power_mw,80.9231
hortensia_ibt_eco1,setup_slack_ns,0.740831
hortensia_ibt_eco1,synth_cells,26123
hortensia_ibt_eco1,timed_endpoints,56700
hortensia_ibt_eco1,wire_length_um,2.28327e+06
hortensia_ibt_flight,bench_events_per_s,468769
hortensia_ibt_flight,cell_area_um2,821105
hortensia_ibt_flight,core_area_um2,3.94258e+06
hortensia_ibt_flight,die_area_um2,4.03015e+06
hortensia_ibt_flight,excepted_endpoints,1476
hortensia_ibt_flight,exceptions,12
hortensia_ibt_flight,hold_slack_ns,-0.881361
hortensia_ibt_flight,max_delays_ns,8
hortensia_ibt_flight,period_ns,8.333
hortensia_ibt_flight,power_mw,80.9518
hortensia_ibt_flight,setup_slack_ns,0.739982
hortensia_ibt_flight,synth_cells,26144
hortensia_ibt_flight,timed_endpoints,56728
hortensia_ibt_flight,wire_length_um,2.29593e+06
hortensia_ibt_flight_a1,bench_events_per_s,468769
hortensia_ibt_flight_a1,cell_area_um2,821105
hortensia_ibt_flight_a1,core_area_um2,3.94258e+06
hortensia_ibt_flight_a1,die_area_um2,4.03015e+06
hortensia_ibt_flight_a1,excepted_endpoints,1476
hortensia_ibt_flight_a1,exceptions,12
hortensia_ibt_flight_a1,hold_slack_ns,-0.881361
hortensia_ibt_flight_a1,max_delays_ns,8
hortensia_ibt_flight_a1,period_ns,8.333
hortensia_ibt_flight_a1,power_mw,80.9524
hortensia_ibt_flight_a1,setup_slack_ns,0.739982
hortensia_ibt_flight_a1,synth_cells,26136
hortensia_ibt_flight_a1,timed_endpoints,56728
hortensia_ibt_flight_a1,wire_length_um,2.30077e+06
hortensia_ibt_flight_b,bench_events_per_s,468769
hortensia_ibt_flight_b,bench_memtest_from_ns,9804
hortensia_ibt_flight_b,bench_memtest_to_ns,149804
hortensia_ibt_flight_b,bench_report_latency_cycles,520
hortensia_ibt_flight_b,cell_area_um2,844491
hortensia_ibt_flight_b,core_area_um2,3.94258e+06
hortensia_ibt_flight_b,die_area_um2,4.03015e+06
hortensia_ibt_flight_b,excepted_endpoints,1592
hortensia_ibt_flight_b,exceptions,12
hortensia_ibt_flight_b,hold_slack_ns,0.098228
hortensia_ibt_flight_b,max_delays_ns,8
hortensia_ibt_flight_b,period_ns,8.333
hortensia_ibt_flight_b,power_mw,81.5447
hortensia_ibt_flight_b,setup_slack_ns,0.842312
hortensia_ibt_flight_b,synth_cells,27534
hortensia_ibt_flight_b,timed_endpoints,58534
hortensia_ibt_flight_b,wire_length_um,2.61884e+06
hortensia_ibt_low_power,bench_events_per_s,468769
hortensia_ibt_low_power,bench_report_latency_cycles,522
hortensia_ibt_low_power,cell_area_um2,854606
hortensia_ibt_low_power,core_area_um2,3.94258e+06
hortensia_ibt_low_power,die_area_um2,4.03015e+06
hortensia_ibt_low_power,excepted_endpoints,1474
hortensia_ibt_low_power,exceptions,12
hortensia_ibt_low_power,hold_slack_ns,0.082605
hortensia_ibt_low_power,max_delays_ns,8
hortensia_ibt_low_power,period_ns,8.333
hortensia_ibt_low_power,power_mw,30.8261
hortensia_ibt_low_power,setup_slack_ns,0.456968
hortensia_ibt_low_power,synth_cells,27154
hortensia_ibt_low_power,timed_endpoints,59933
hortensia_ibt_low_power,wire_length_um,2.54355e+06
hortensia_ibt_single_port,bench_events_per_s,468769
hortensia_ibt_single_port,bench_memtest_from_ns,9804
hortensia_ibt_single_port,bench_memtest_to_ns,149804
hortensia_ibt_single_port,bench_report_latency_cycles,521
hortensia_ibt_single_port,cell_area_um2,855058
hortensia_ibt_single_port,core_area_um2,2.8257e+06
hortensia_ibt_single_port,die_area_um2,2.89995e+06
hortensia_ibt_single_port,excepted_endpoints,1624
hortensia_ibt_single_port,exceptions,12
hortensia_ibt_single_port,hold_slack_ns,0.0542
hortensia_ibt_single_port,max_delays_ns,8
hortensia_ibt_single_port,period_ns,8.333
hortensia_ibt_single_port,power_mw,53.083
hortensia_ibt_single_port,setup_slack_ns,0.593662
hortensia_ibt_single_port,synth_cells,28440
hortensia_ibt_single_port,timed_endpoints,59333
hortensia_ibt_single_port,wire_length_um,2.96469e+06
