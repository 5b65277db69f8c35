name,figure,value
praia_ll,bench_cycles,16192
praia_ll,bench_restart_duplicated_dwords,0
praia_ll,bench_restart_lost_dwords,0
praia_ll,bench_restart_min_gated_pulse_pct,50
praia_ll,bench_restart_resume_3g_cycles,30.1
praia_ll,bench_restart_resume_6g_cycles,22.3
praia_ll,bench_restart_resume_cycles,30.1
praia_ll,bench_restart_stops,200
praia_ll,bench_restart_window_cycles,47999
praia_ll,bench_ring_open_delay_cycles,90
praia_ll,bench_router_gbytes_per_s,9.601
praia_ll,bench_rx_latency_cycles,9.01
praia_ll,cell_area_um2,290794
praia_ll,core_area_um2,8.24296e+06
praia_ll,die_area_um2,8.24296e+06
praia_ll,excepted_endpoints,258
praia_ll,exceptions,14
praia_ll,hold_slack_ns,-2.32976
praia_ll,max_delays_ns,6.666
praia_ll,period_ns,6.666
praia_ll,power_mw,313.558
praia_ll,setup_slack_ns,0.050454
praia_ll,synth_cells,8747
praia_ll,timed_endpoints,23738
praia_ll,wire_length_um,886954
praia_ll_eco,bench_cycles,16192
praia_ll_eco,bench_restart_duplicated_dwords,0
praia_ll_eco,bench_restart_lost_dwords,0
praia_ll_eco,bench_restart_min_gated_pulse_pct,50
praia_ll_eco,bench_restart_resume_3g_cycles,30.1
praia_ll_eco,bench_restart_resume_6g_cycles,22.3
praia_ll_eco,bench_restart_resume_cycles,30.1
praia_ll_eco,bench_restart_stops,200
praia_ll_eco,bench_restart_window_cycles,47999
praia_ll_eco,bench_ring_open_delay_cycles,90
praia_ll_eco,bench_router_gbytes_per_s,9.601
praia_ll_eco,bench_rx_latency_cycles,9.01
praia_ll_eco,cell_area_um2,284904
praia_ll_eco,core_area_um2,8.24296e+06
praia_ll_eco,die_area_um2,8.24296e+06
praia_ll_eco,excepted_endpoints,258
praia_ll_eco,exceptions,14
praia_ll_eco,hold_slack_ns,0.120045
praia_ll_eco,max_delays_ns,6.666
praia_ll_eco,period_ns,6.666
praia_ll_eco,power_mw,306.5
praia_ll_eco,setup_slack_ns,0.329134
praia_ll_eco,synth_cells,8575
praia_ll_eco,timed_endpoints,23587
praia_ll_eco,wire_length_um,846434
praia_quad,bench_cycles,16192
praia_quad,bench_restart_duplicated_dwords,0
praia_quad,bench_restart_lost_dwords,0
praia_quad,bench_restart_min_gated_pulse_pct,50
praia_quad,bench_restart_resume_3g_cycles,30.1
praia_quad,bench_restart_resume_6g_cycles,22.3
praia_quad,bench_restart_resume_cycles,30.1
praia_quad,bench_restart_stops,200
praia_quad,bench_restart_window_cycles,47999
praia_quad,bench_ring_open_delay_cycles,90
praia_quad,bench_router_gbytes_per_s,9.601
praia_quad,bench_rx_latency_cycles,9.01
praia_quad,cell_area_um2,708033
praia_quad,core_area_um2,1.86127e+06
praia_quad,die_area_um2,1.88585e+06
praia_quad,excepted_endpoints,968
praia_quad,exceptions,15
praia_quad,hold_slack_ns,0.086039
praia_quad,max_delays_ns,6.666
praia_quad,period_ns,6.666
praia_quad,power_mw,75.6992
praia_quad,setup_slack_ns,0.557811
praia_quad,synth_cells,22825
praia_quad,timed_endpoints,37162
praia_quad,wire_length_um,2.29125e+06
praia_quad_eco,bench_cycles,16192
praia_quad_eco,bench_restart_duplicated_dwords,0
praia_quad_eco,bench_restart_lost_dwords,0
praia_quad_eco,bench_restart_min_gated_pulse_pct,50
praia_quad_eco,bench_restart_resume_3g_cycles,30.1
praia_quad_eco,bench_restart_resume_6g_cycles,22.3
praia_quad_eco,bench_restart_resume_cycles,30.1
praia_quad_eco,bench_restart_stops,200
praia_quad_eco,bench_restart_window_cycles,47999
praia_quad_eco,bench_ring_open_delay_cycles,90
praia_quad_eco,bench_router_gbytes_per_s,9.601
praia_quad_eco,bench_rx_latency_cycles,9.01
praia_quad_eco,cell_area_um2,701093
praia_quad_eco,core_area_um2,1.86127e+06
praia_quad_eco,die_area_um2,1.88585e+06
praia_quad_eco,excepted_endpoints,944
praia_quad_eco,exceptions,15
praia_quad_eco,hold_slack_ns,0.09224
praia_quad_eco,max_delays_ns,6.666
praia_quad_eco,period_ns,6.666
praia_quad_eco,power_mw,73.9277
praia_quad_eco,setup_slack_ns,0.522622
praia_quad_eco,synth_cells,22424
praia_quad_eco,timed_endpoints,37020
praia_quad_eco,wire_length_um,2.06093e+06
