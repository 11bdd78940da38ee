name,figure,value
hortensia_ibt,bench_events_per_s,468769
hortensia_ibt,bench_report_latency_cycles,520
hortensia_ibt,cell_area_um2,812434
hortensia_ibt,core_area_um2,3.94258e+06
hortensia_ibt,die_area_um2,4.03015e+06
hortensia_ibt,excepted_endpoints,16814
hortensia_ibt,exceptions,12
hortensia_ibt,hold_slack_ns,0.105129
hortensia_ibt,max_delays_ns,8
hortensia_ibt,period_ns,8.333
hortensia_ibt,power_mw,80.8413
hortensia_ibt,setup_slack_ns,0.740831
hortensia_ibt,synth_cells,26061
hortensia_ibt,timed_endpoints,48141
hortensia_ibt,wire_length_um,2.25556e+06
