name,figure,value
pou_slice,bench_acks_per_cycle,1
pou_slice,bench_cycles,3676
pou_slice,bench_fabric_requests_per_cycle,2
pou_slice,bench_held_store_rate,0.797
pou_slice,bench_release_latency_cycles,8
pou_slice,bench_walk_even_cycles,48
pou_slice,bench_walk_odd_cycles,48
pou_slice,cell_area_um2,6659.74
pou_slice,core_area_um2,12394.8
pou_slice,die_area_um2,12882.2
pou_slice,excepted_endpoints,0
pou_slice,exceptions,2
pou_slice,hold_slack_ns,0.007933
pou_slice,period_ns,0.847
pou_slice,power_mw,24.4965
pou_slice,setup_slack_ns,0.019161
pou_slice,synth_cells,40489
pou_slice,timed_endpoints,36146
pou_slice,wire_length_um,260382
pou_slice_eco,bench_acks_per_cycle,1
pou_slice_eco,bench_cycles,3676
pou_slice_eco,bench_fabric_requests_per_cycle,2
pou_slice_eco,bench_held_store_rate,0.797
pou_slice_eco,bench_release_latency_cycles,8
pou_slice_eco,bench_walk_even_cycles,48
pou_slice_eco,bench_walk_odd_cycles,48
pou_slice_eco,cell_area_um2,6659.74
pou_slice_eco,core_area_um2,12394.8
pou_slice_eco,die_area_um2,12882.2
pou_slice_eco,excepted_endpoints,0
pou_slice_eco,exceptions,2
pou_slice_eco,hold_slack_ns,0.006099
pou_slice_eco,period_ns,0.847
pou_slice_eco,power_mw,24.4994
pou_slice_eco,setup_slack_ns,0.01962
pou_slice_eco,synth_cells,45320
pou_slice_eco,timed_endpoints,36170
pou_slice_eco,wire_length_um,262545
pou_top,bench_acks_per_cycle,1
pou_top,bench_cycles,3676
pou_top,bench_fabric_requests_per_cycle,2
pou_top,bench_held_store_rate,0.797
pou_top,bench_release_latency_cycles,8
pou_top,bench_walk_even_cycles,48
pou_top,bench_walk_odd_cycles,48
pou_top,cell_area_um2,6277.56
pou_top,core_area_um2,152169
pou_top,die_area_um2,154953
pou_top,excepted_endpoints,684
pou_top,exceptions,18
pou_top,hold_slack_ns,0.007106
pou_top,max_delays_ns,10.847
pou_top,period_ns,0.847
pou_top,power_mw,205.57
pou_top,setup_slack_ns,0.009786
pou_top,synth_cells,20125
pou_top,timed_endpoints,39638
pou_top,wire_length_um,631053
pou_top_eco,bench_acks_per_cycle,1
pou_top_eco,bench_cycles,3676
pou_top_eco,bench_fabric_requests_per_cycle,2
pou_top_eco,bench_held_store_rate,0.797
pou_top_eco,bench_release_latency_cycles,8
pou_top_eco,bench_walk_even_cycles,48
pou_top_eco,bench_walk_odd_cycles,48
pou_top_eco,cell_area_um2,6277.56
pou_top_eco,core_area_um2,152169
pou_top_eco,die_area_um2,154953
pou_top_eco,excepted_endpoints,684
pou_top_eco,exceptions,18
pou_top_eco,hold_slack_ns,0.007106
pou_top_eco,max_delays_ns,10.847
pou_top_eco,period_ns,0.847
pou_top_eco,power_mw,205.611
pou_top_eco,setup_slack_ns,0.010106
pou_top_eco,synth_cells,31548
pou_top_eco,timed_endpoints,39702
pou_top_eco,wire_length_um,632776
