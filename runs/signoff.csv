name,figure,value
scl_stripe,bench_active_end_ns,21221.1
scl_stripe,bench_active_start_ns,12204.7
scl_stripe,bench_gpixel_s,4.4004
scl_stripe,bench_idle_end_ns,26057.9
scl_stripe,bench_idle_start_ns,15150.3
scl_stripe,bench_latency_cycles,13
scl_stripe,bench_raster_gpixel_s,2.7254
scl_stripe,bench_request_delay_ns,73.069
scl_stripe,bench_stream_gbyte_s,2.3812
scl_stripe,cell_area_um2,5344.78
scl_stripe,core_area_um2,12198.2
scl_stripe,die_area_um2,12658.7
scl_stripe,excepted_endpoints,0
scl_stripe,exceptions,2
scl_stripe,hold_slack_ns,0.010255
scl_stripe,period_ns,0.909
scl_stripe,power_mw,41.4427
scl_stripe,setup_slack_ns,0.019494
scl_stripe,synth_cells,30427
scl_stripe,timed_endpoints,24440
scl_stripe,wire_length_um,230528
scl_top,bench_active_end_ns,21221.1
scl_top,bench_active_start_ns,12204.7
scl_top,bench_gpixel_s,4.4004
scl_top,bench_idle_end_ns,26057.9
scl_top,bench_idle_start_ns,15150.3
scl_top,bench_latency_cycles,13
scl_top,bench_raster_gpixel_s,2.7254
scl_top,bench_request_delay_ns,73.069
scl_top,bench_stream_gbyte_s,2.3812
scl_top,cell_area_um2,3290.36
scl_top,core_area_um2,66311.2
scl_top,die_area_um2,67371.3
scl_top,excepted_endpoints,1240
scl_top,exceptions,26
scl_top,hold_slack_ns,0.014274
scl_top,max_delays_ns,22.159
scl_top,period_ns,0.909
scl_top,power_mw,186.438
scl_top,setup_slack_ns,0.024718
scl_top,synth_cells,17255
scl_top,timed_endpoints,17088
scl_top,wire_length_um,178936
