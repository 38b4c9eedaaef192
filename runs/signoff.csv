name,figure,value
snook_sod,bench_cycles,1030
snook_sod,bench_measured_cycles,480
snook_sod,bench_soft_symbols,6144
snook_sod,bench_window_length,64
snook_sod,bench_worst_latency_cycles,158
snook_sod,cell_area_um2,2029.1
snook_sod,core_area_um2,150561
snook_sod,die_area_um2,152245
snook_sod,excepted_endpoints,108
snook_sod,exceptions,16
snook_sod,hold_slack_ns,0.009965
snook_sod,latency_margin_cycles,12
snook_sod,max_delays_ns,1.111
snook_sod,period_ns,1.111
snook_sod,power_mw,182.73
snook_sod,setup_slack_ns,0.050845
snook_sod,synth_cells,4400
snook_sod,throughput_shortfall,0
snook_sod,timed_endpoints,12074
snook_sod,wire_length_um,469088
snook_sod_eco,bench_cycles,1030
snook_sod_eco,bench_measured_cycles,480
snook_sod_eco,bench_soft_symbols,6144
snook_sod_eco,bench_window_length,64
snook_sod_eco,bench_worst_latency_cycles,158
snook_sod_eco,cell_area_um2,2037.57
snook_sod_eco,core_area_um2,150561
snook_sod_eco,die_area_um2,152245
snook_sod_eco,excepted_endpoints,108
snook_sod_eco,exceptions,16
snook_sod_eco,hold_slack_ns,0.009965
snook_sod_eco,latency_margin_cycles,12
snook_sod_eco,max_delays_ns,1.111
snook_sod_eco,period_ns,1.111
snook_sod_eco,power_mw,182.731
snook_sod_eco,setup_slack_ns,0.100315
snook_sod_eco,synth_cells,4400
snook_sod_eco,throughput_shortfall,0
snook_sod_eco,timed_endpoints,12074
snook_sod_eco,wire_length_um,469368
snook_sod_v2,bench_cycles,1030
snook_sod_v2,bench_measured_cycles,480
snook_sod_v2,bench_soft_symbols,6144
snook_sod_v2,bench_window_length,64
snook_sod_v2,bench_worst_latency_cycles,158
snook_sod_v2,cell_area_um2,2037.57
snook_sod_v2,core_area_um2,150561
snook_sod_v2,die_area_um2,152245
snook_sod_v2,excepted_endpoints,3626
snook_sod_v2,exceptions,15
snook_sod_v2,hold_slack_ns,0.009965
snook_sod_v2,latency_margin_cycles,12
snook_sod_v2,max_delays_ns,11.111
snook_sod_v2,period_ns,1.111
snook_sod_v2,power_mw,173.639
snook_sod_v2,setup_slack_ns,0.101595
snook_sod_v2,synth_cells,4400
snook_sod_v2,throughput_shortfall,0
snook_sod_v2,timed_endpoints,13811
snook_sod_v2,wire_length_um,469368
snook_tile,bench_cycles,11288
snook_tile,cell_area_um2,4026.11
snook_tile,core_area_um2,6948.01
snook_tile,die_area_um2,7315.66
snook_tile,excepted_endpoints,0
snook_tile,exceptions,4
snook_tile,hold_slack_ns,0.004669
snook_tile,period_ns,1.111
snook_tile,power_mw,10.9498
snook_tile,setup_slack_ns,0.134864
snook_tile,synth_cells,25006
snook_tile,timed_endpoints,18978
snook_tile,wire_length_um,185368
snook_tile_v2,bench_cycles,11288
snook_tile_v2,cell_area_um2,4069.16
snook_tile_v2,core_area_um2,6948.01
snook_tile_v2,die_area_um2,7315.66
snook_tile_v2,excepted_endpoints,0
snook_tile_v2,exceptions,2
snook_tile_v2,hold_slack_ns,0.005802
snook_tile_v2,period_ns,1.111
snook_tile_v2,power_mw,10.4072
snook_tile_v2,setup_slack_ns,0.04787
snook_tile_v2,synth_cells,25336
snook_tile_v2,timed_endpoints,23749
snook_tile_v2,wire_length_um,189830
