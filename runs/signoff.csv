name,figure,value
bestla_ilp,bench_cycles_per_mb,197
bestla_ilp,bench_motion_latency,4
bestla_ilp,bench_traffic_end_ns,105797
bestla_ilp,bench_traffic_start_ns,355
bestla_ilp,cell_area_um2,1.24417e+06
bestla_ilp,core_area_um2,3.3684e+06
bestla_ilp,die_area_um2,3.45077e+06
bestla_ilp,excepted_endpoints,2250
bestla_ilp,exceptions,6
bestla_ilp,hold_slack_ns,0.044629
bestla_ilp,max_delays_ns,8.333
bestla_ilp,period_ns,8.333
bestla_ilp,power_mw,13.7709
bestla_ilp,setup_slack_ns,0.35006
bestla_ilp,synth_cells,41828
bestla_ilp,timed_endpoints,51298
bestla_ilp,wire_length_um,5.06218e+06
bestla_ilp_bist,bench_cycles_per_mb,197
bestla_ilp_bist,bench_motion_latency,4
bestla_ilp_bist,bench_traffic_end_ns,105864
bestla_ilp_bist,bench_traffic_start_ns,355
bestla_ilp_bist,cell_area_um2,1.25087e+06
bestla_ilp_bist,core_area_um2,2.72358e+06
bestla_ilp_bist,die_area_um2,2.79644e+06
bestla_ilp_bist,excepted_endpoints,2286
bestla_ilp_bist,exceptions,6
bestla_ilp_bist,hold_slack_ns,0.05637
bestla_ilp_bist,max_delays_ns,8.333
bestla_ilp_bist,period_ns,8.333
bestla_ilp_bist,power_mw,13.798
bestla_ilp_bist,setup_slack_ns,0.687724
bestla_ilp_bist,synth_cells,41842
bestla_ilp_bist,timed_endpoints,51457
bestla_ilp_bist,wire_length_um,4.78628e+06
bestla_ilp_compact,bench_cycles_per_mb,197
bestla_ilp_compact,bench_motion_latency,4
bestla_ilp_compact,bench_traffic_end_ns,105864
bestla_ilp_compact,bench_traffic_start_ns,355
bestla_ilp_compact,cell_area_um2,1.25094e+06
bestla_ilp_compact,core_area_um2,2.72358e+06
bestla_ilp_compact,die_area_um2,2.79644e+06
bestla_ilp_compact,excepted_endpoints,2286
bestla_ilp_compact,exceptions,6
bestla_ilp_compact,hold_slack_ns,0.056775
bestla_ilp_compact,max_delays_ns,8.333
bestla_ilp_compact,period_ns,8.333
bestla_ilp_compact,power_mw,13.7981
bestla_ilp_compact,setup_slack_ns,0.687622
bestla_ilp_compact,synth_cells,41984
bestla_ilp_compact,timed_endpoints,51457
bestla_ilp_compact,wire_length_um,4.78655e+06
bestla_ilp_rev3,bench_cycles_per_mb,197
bestla_ilp_rev3,bench_motion_latency,4
bestla_ilp_rev3,bench_traffic_end_ns,105864
bestla_ilp_rev3,bench_traffic_start_ns,355
bestla_ilp_rev3,cell_area_um2,1.24727e+06
bestla_ilp_rev3,core_area_um2,3.3684e+06
bestla_ilp_rev3,die_area_um2,3.45077e+06
bestla_ilp_rev3,excepted_endpoints,2300
bestla_ilp_rev3,exceptions,6
bestla_ilp_rev3,hold_slack_ns,0.044635
bestla_ilp_rev3,max_delays_ns,8.333
bestla_ilp_rev3,period_ns,8.333
bestla_ilp_rev3,power_mw,13.844
bestla_ilp_rev3,setup_slack_ns,0.35006
bestla_ilp_rev3,synth_cells,41984
bestla_ilp_rev3,timed_endpoints,51464
bestla_ilp_rev3,wire_length_um,5.08392e+06
