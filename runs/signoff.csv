name,figure,value
carnation_cp,bench_steady_from_ns,5215
carnation_cp,bench_steady_to_ns,25504
carnation_cp,bench_write_latency_cycles,8
carnation_cp,bench_writes_per_kcycle,1000
carnation_cp,cell_area_um2,13202.4
carnation_cp,core_area_um2,37198.9
carnation_cp,die_area_um2,38037.6
carnation_cp,excepted_endpoints,24776
carnation_cp,exceptions,54
carnation_cp,hold_slack_ns,0.002091
carnation_cp,max_delays_ns,18.409
carnation_cp,period_ns,0.909
carnation_cp,power_mw,143.061
carnation_cp,setup_slack_ns,0.050965
carnation_cp,synth_cells,54698
carnation_cp,timed_endpoints,129038
carnation_cp,wire_length_um,521818
