name,figure,value
pou_slice,bench_acks_per_cycle,1
pou_slice,bench_cycles,3672
pou_slice,bench_fabric_requests_per_cycle,2
pou_slice,bench_held_rate_descriptors_per_cycle,0.5
pou_slice,bench_held_rate_latency_cycles,8
pou_slice,bench_held_store_rate,0.792
pou_slice,bench_held_stream_latency_cycles,8
pou_slice,bench_release_latency_cycles,8
pou_slice,bench_walk_even_cycles,48
pou_slice,bench_walk_odd_cycles,48
pou_slice,cell_area_um2,6637.91
pou_slice,core_area_um2,12389.3
pou_slice,die_area_um2,12876.6
pou_slice,excepted_endpoints,0
pou_slice,exceptions,2
pou_slice,hold_slack_ns,0.006505
pou_slice,period_ns,0.847
pou_slice,power_mw,24.5153
pou_slice,setup_slack_ns,0.018628
pou_slice,synth_cells,40485
pou_slice,timed_endpoints,36138
pou_slice,wire_length_um,258324
pou_slice_eco,bench_acks_per_cycle,1
pou_slice_eco,bench_cycles,3672
pou_slice_eco,bench_fabric_requests_per_cycle,2
pou_slice_eco,bench_held_rate_descriptors_per_cycle,0.5
pou_slice_eco,bench_held_rate_latency_cycles,8
pou_slice_eco,bench_held_store_rate,0.792
pou_slice_eco,bench_held_stream_latency_cycles,8
pou_slice_eco,bench_release_latency_cycles,8
pou_slice_eco,bench_walk_even_cycles,48
pou_slice_eco,bench_walk_odd_cycles,48
pou_slice_eco,cell_area_um2,6637.91
pou_slice_eco,core_area_um2,12389.3
pou_slice_eco,die_area_um2,12876.6
pou_slice_eco,excepted_endpoints,0
pou_slice_eco,exceptions,2
pou_slice_eco,hold_slack_ns,0.006505
pou_slice_eco,period_ns,0.847
pou_slice_eco,power_mw,24.5185
pou_slice_eco,setup_slack_ns,0.019006
pou_slice_eco,synth_cells,45085
pou_slice_eco,timed_endpoints,36162
pou_slice_eco,wire_length_um,260959
pou_top,bench_acks_per_cycle,1
pou_top,bench_cycles,3672
pou_top,bench_fabric_requests_per_cycle,2
pou_top,bench_held_rate_descriptors_per_cycle,0.5
pou_top,bench_held_rate_latency_cycles,8
pou_top,bench_held_store_rate,0.792
pou_top,bench_held_stream_latency_cycles,8
pou_top,bench_release_latency_cycles,8
pou_top,bench_walk_even_cycles,48
pou_top,bench_walk_odd_cycles,48
pou_top,cell_area_um2,6413.16
pou_top,core_area_um2,152112
pou_top,die_area_um2,154895
pou_top,excepted_endpoints,684
pou_top,exceptions,18
pou_top,hold_slack_ns,0.006712
pou_top,max_delays_ns,10.847
pou_top,period_ns,0.847
pou_top,power_mw,206.528
pou_top,setup_slack_ns,0.014596
pou_top,synth_cells,20125
pou_top,timed_endpoints,39650
pou_top,wire_length_um,637659
pou_top_eco,bench_acks_per_cycle,1
pou_top_eco,bench_cycles,3672
pou_top_eco,bench_fabric_requests_per_cycle,2
pou_top_eco,bench_held_rate_descriptors_per_cycle,0.5
pou_top_eco,bench_held_rate_latency_cycles,8
pou_top_eco,bench_held_store_rate,0.792
pou_top_eco,bench_held_stream_latency_cycles,8
pou_top_eco,bench_release_latency_cycles,8
pou_top_eco,bench_walk_even_cycles,48
pou_top_eco,bench_walk_odd_cycles,48
pou_top_eco,cell_area_um2,6413.16
pou_top_eco,core_area_um2,152112
pou_top_eco,die_area_um2,154895
pou_top_eco,excepted_endpoints,684
pou_top_eco,exceptions,18
pou_top_eco,hold_slack_ns,0.006709
pou_top_eco,max_delays_ns,10.847
pou_top_eco,period_ns,0.847
pou_top_eco,power_mw,206.566
pou_top_eco,setup_slack_ns,0.014876
pou_top_eco,synth_cells,31548
pou_top_eco,timed_endpoints,39714
pou_top_eco,wire_length_um,638869
