name,figure,value
jialing_hdr,bench_cycles,56159
jialing_hdr,bench_metadata_latency_cycles,4
jialing_hdr,bench_pixel_latency_excess_cycles,34
jialing_hdr,bench_pixels_per_cycle,2
jialing_hdr,cell_area_um2,9396.61
jialing_hdr,core_area_um2,98560.8
jialing_hdr,die_area_um2,102219
jialing_hdr,excepted_endpoints,527
jialing_hdr,exceptions,16
jialing_hdr,hold_slack_ns,0.009999
jialing_hdr,max_delays_ns,0.909
jialing_hdr,period_ns,0.909
jialing_hdr,power_mw,120.43
jialing_hdr,setup_slack_ns,0.047418
jialing_hdr,synth_cells,46217
jialing_hdr,timed_endpoints,45100
jialing_hdr,wire_length_um,637172
jialing_hdr_fast,bench_cycles,56159
jialing_hdr_fast,bench_metadata_latency_cycles,4
jialing_hdr_fast,bench_pixel_latency_excess_cycles,34
jialing_hdr_fast,bench_pixels_per_cycle,2
jialing_hdr_fast,cell_area_um2,9238.54
jialing_hdr_fast,core_area_um2,98560.8
jialing_hdr_fast,die_area_um2,102219
jialing_hdr_fast,excepted_endpoints,527
jialing_hdr_fast,exceptions,16
jialing_hdr_fast,hold_slack_ns,0.009993
jialing_hdr_fast,max_delays_ns,0.833
jialing_hdr_fast,period_ns,0.833
jialing_hdr_fast,power_mw,131.847
jialing_hdr_fast,setup_slack_ns,0.031695
jialing_hdr_fast,synth_cells,46721
jialing_hdr_fast,timed_endpoints,45100
jialing_hdr_fast,wire_length_um,638054
