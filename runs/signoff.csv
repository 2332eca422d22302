name,figure,value
jialing_hdr,bench_cycles,56159
jialing_hdr,bench_metadata_latency_cycles,4
jialing_hdr,bench_pixel_latency_excess_cycles,34
jialing_hdr,bench_pixels_per_cycle,2
jialing_hdr,cell_area_um2,9452.16
jialing_hdr,core_area_um2,98560.8
jialing_hdr,die_area_um2,102219
jialing_hdr,excepted_endpoints,527
jialing_hdr,exceptions,16
jialing_hdr,hold_slack_ns,0.010012
jialing_hdr,max_delays_ns,0.909
jialing_hdr,period_ns,0.909
jialing_hdr,power_mw,120.548
jialing_hdr,setup_slack_ns,0.044552
jialing_hdr,synth_cells,46455
jialing_hdr,timed_endpoints,45100
jialing_hdr,wire_length_um,634890
jialing_hdr_fast,bench_cycles,56159
jialing_hdr_fast,bench_metadata_latency_cycles,4
jialing_hdr_fast,bench_pixel_latency_excess_cycles,34
jialing_hdr_fast,bench_pixels_per_cycle,2
jialing_hdr_fast,cell_area_um2,9350.69
jialing_hdr_fast,core_area_um2,98560.8
jialing_hdr_fast,die_area_um2,102219
jialing_hdr_fast,excepted_endpoints,527
jialing_hdr_fast,exceptions,16
jialing_hdr_fast,hold_slack_ns,0.009293
jialing_hdr_fast,max_delays_ns,0.833
jialing_hdr_fast,period_ns,0.833
jialing_hdr_fast,power_mw,132.343
jialing_hdr_fast,setup_slack_ns,0.042782
jialing_hdr_fast,synth_cells,47333
jialing_hdr_fast,timed_endpoints,45104
jialing_hdr_fast,wire_length_um,641284
