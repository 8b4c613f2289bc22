name,figure,value
carnation_cp,bench_power_context_changes,44
carnation_cp,bench_power_from_ns,14239
carnation_cp,bench_power_held_cycles,5522
carnation_cp,bench_power_holds,44
carnation_cp,bench_power_to_ns,24379
carnation_cp,bench_power_writes_per_kcycle,504
carnation_cp,bench_shadow_read_writes_per_kcycle,985
carnation_cp,bench_steady_from_ns,5225
carnation_cp,bench_steady_to_ns,12715
carnation_cp,bench_write_latency_cycles,8
carnation_cp,bench_writes_per_kcycle,1000
carnation_cp,cell_area_um2,12657.4
carnation_cp,core_area_um2,37198.9
carnation_cp,die_area_um2,38037.6
carnation_cp,excepted_endpoints,19906
carnation_cp,exceptions,50
carnation_cp,hold_slack_ns,0.008655
carnation_cp,max_delays_ns,18.409
carnation_cp,period_ns,0.909
carnation_cp,power_mw,68.4316
carnation_cp,setup_slack_ns,0.106851
carnation_cp,synth_cells,56163
carnation_cp,timed_endpoints,129972
carnation_cp,wire_length_um,592268
carnation_cp_1200mhz,bench_power_context_changes,44
carnation_cp_1200mhz,bench_power_from_ns,13296
carnation_cp_1200mhz,bench_power_held_cycles,5522
carnation_cp_1200mhz,bench_power_holds,44
carnation_cp_1200mhz,bench_power_to_ns,22588
carnation_cp_1200mhz,bench_power_writes_per_kcycle,504
carnation_cp_1200mhz,bench_shadow_read_writes_per_kcycle,985
carnation_cp_1200mhz,bench_steady_from_ns,5033
carnation_cp_1200mhz,bench_steady_to_ns,11897
carnation_cp_1200mhz,bench_write_latency_cycles,8
carnation_cp_1200mhz,bench_writes_per_kcycle,1000
carnation_cp_1200mhz,cell_area_um2,12657.4
carnation_cp_1200mhz,core_area_um2,37198.9
carnation_cp_1200mhz,die_area_um2,38037.6
carnation_cp_1200mhz,excepted_endpoints,19906
carnation_cp_1200mhz,exceptions,50
carnation_cp_1200mhz,hold_slack_ns,0.008655
carnation_cp_1200mhz,max_delays_ns,18.333
carnation_cp_1200mhz,period_ns,0.833
carnation_cp_1200mhz,power_mw,74.5066
carnation_cp_1200mhz,setup_slack_ns,0.030851
carnation_cp_1200mhz,synth_cells,56163
carnation_cp_1200mhz,timed_endpoints,129972
carnation_cp_1200mhz,wire_length_um,592268
carnation_cp_eco,bench_power_context_changes,44
carnation_cp_eco,bench_power_from_ns,14239
carnation_cp_eco,bench_power_held_cycles,5522
carnation_cp_eco,bench_power_holds,44
carnation_cp_eco,bench_power_to_ns,24379
carnation_cp_eco,bench_power_writes_per_kcycle,504
carnation_cp_eco,bench_steady_from_ns,5225
carnation_cp_eco,bench_steady_to_ns,12715
carnation_cp_eco,bench_write_latency_cycles,8
carnation_cp_eco,bench_writes_per_kcycle,1000
carnation_cp_eco,cell_area_um2,12215.2
carnation_cp_eco,core_area_um2,37198.9
carnation_cp_eco,die_area_um2,38037.6
carnation_cp_eco,excepted_endpoints,24812
carnation_cp_eco,exceptions,54
carnation_cp_eco,hold_slack_ns,0.008221
carnation_cp_eco,max_delays_ns,18.409
carnation_cp_eco,period_ns,0.909
carnation_cp_eco,power_mw,144.665
carnation_cp_eco,setup_slack_ns,0.030159
carnation_cp_eco,synth_cells,54705
carnation_cp_eco,timed_endpoints,129055
carnation_cp_eco,wire_length_um,540362
carnation_cp_rect,bench_power_context_changes,44
carnation_cp_rect,bench_power_from_ns,14239
carnation_cp_rect,bench_power_held_cycles,5522
carnation_cp_rect,bench_power_holds,44
carnation_cp_rect,bench_power_to_ns,24379
carnation_cp_rect,bench_power_writes_per_kcycle,504
carnation_cp_rect,bench_shadow_read_writes_per_kcycle,985
carnation_cp_rect,bench_steady_from_ns,5225
carnation_cp_rect,bench_steady_to_ns,12715
carnation_cp_rect,bench_write_latency_cycles,8
carnation_cp_rect,bench_writes_per_kcycle,1000
carnation_cp_rect,cell_area_um2,12583.2
carnation_cp_rect,core_area_um2,31308.1
carnation_cp_rect,die_area_um2,32083.9
carnation_cp_rect,excepted_endpoints,19906
carnation_cp_rect,exceptions,50
carnation_cp_rect,hold_slack_ns,0.009591
carnation_cp_rect,max_delays_ns,18.409
carnation_cp_rect,period_ns,0.909
carnation_cp_rect,power_mw,68.4032
carnation_cp_rect,setup_slack_ns,0.032224
carnation_cp_rect,synth_cells,56163
carnation_cp_rect,timed_endpoints,129972
carnation_cp_rect,wire_length_um,605785
carnation_cp_rfq,bench_power_context_changes,44
carnation_cp_rfq,bench_power_from_ns,14239
carnation_cp_rfq,bench_power_held_cycles,5522
carnation_cp_rfq,bench_power_holds,44
carnation_cp_rfq,bench_power_to_ns,24379
carnation_cp_rfq,bench_power_writes_per_kcycle,504
carnation_cp_rfq,bench_shadow_read_writes_per_kcycle,985
carnation_cp_rfq,bench_steady_from_ns,5225
carnation_cp_rfq,bench_steady_to_ns,12715
carnation_cp_rfq,bench_write_latency_cycles,8
carnation_cp_rfq,bench_writes_per_kcycle,1000
carnation_cp_rfq,cell_area_um2,7332.21
carnation_cp_rfq,core_area_um2,26944.6
carnation_cp_rfq,die_area_um2,27673.7
carnation_cp_rfq,excepted_endpoints,23858
carnation_cp_rfq,exceptions,50
carnation_cp_rfq,hold_slack_ns,0.008434
carnation_cp_rfq,max_delays_ns,18.409
carnation_cp_rfq,period_ns,0.909
carnation_cp_rfq,power_mw,83.9869
carnation_cp_rfq,setup_slack_ns,0.032101
carnation_cp_rfq,synth_cells,43201
carnation_cp_rfq,timed_endpoints,59590
carnation_cp_rfq,wire_length_um,437640
