name,figure,value
pou_slice,bench_acks_per_cycle,1
pou_slice,bench_cycles,3676
pou_slice,bench_fabric_requests_per_cycle,2
pou_slice,bench_held_store_rate,0.797
pou_slice,bench_release_latency_cycles,8
pou_slice,bench_walk_even_cycles,48
pou_slice,bench_walk_odd_cycles,48
pou_slice,cell_area_um2,6503.12
pou_slice,core_area_um2,12394.8
pou_slice,die_area_um2,12882.2
pou_slice,excepted_endpoints,0
pou_slice,exceptions,2
pou_slice,hold_slack_ns,0.007337
pou_slice,period_ns,0.847
pou_slice,power_mw,24.3972
pou_slice,setup_slack_ns,0.019152
pou_slice,synth_cells,40489
pou_slice,timed_endpoints,36010
pou_slice,wire_length_um,255609
