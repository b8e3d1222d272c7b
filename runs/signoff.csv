name,figure,value
pou_slice,bench_acks_per_cycle,1
pou_slice,bench_cycles,3738
pou_slice,bench_fabric_requests_per_cycle,2
pou_slice,bench_held_store_rate,0.802
pou_slice,bench_release_latency_cycles,8
pou_slice,cell_area_um2,6549.73
pou_slice,core_area_um2,12389.3
pou_slice,die_area_um2,12876.6
pou_slice,excepted_endpoints,0
pou_slice,exceptions,2
pou_slice,hold_slack_ns,0.004036
pou_slice,period_ns,0.847
pou_slice,power_mw,24.4564
pou_slice,setup_slack_ns,-0.000372
pou_slice,synth_cells,40354
pou_slice,timed_endpoints,36010
pou_slice,wire_length_um,251434
