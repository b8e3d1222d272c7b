run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,hold_buffers,note
slice_sweep_24,2026-12-24,pou_slice,synth,,,,,,5361.9,40258,,OPEN_BARRIERS=24; 8273 flops; SLVT 4.3%
slice_sweep_32,2026-12-24,pou_slice,synth,,,,,,6387.5,48370,,OPEN_BARRIERS=32; 9674 flops; SLVT 6.0%
slice_sweep_40,2026-12-24,pou_slice,synth,,,,,,7476.8,56421,,OPEN_BARRIERS=40; 11190 flops; SLVT 5.7%
slice_sweep_48,2026-12-24,pou_slice,synth,,,,,,8397.1,62466,,OPEN_BARRIERS=48; 12598 flops; SLVT 9.3%
slice_sweep_56,2026-12-24,pou_slice,synth,,,,,,9416.2,70596,,OPEN_BARRIERS=56; 14006 flops; SLVT 7.5%
slice_synth_1,2026-12-24,pou_slice,synth,,,,,,5362.2,39772,,OPEN_BARRIERS=24 with zero clock latency for synthesis; SLVT 3.9%
slice_place_1,2026-12-24,pou_slice,place,-90.21,-1487.85,-6.76,,,6221,42132,,placement repair_design only; 80 failing endpoints
slice_place_2,2026-12-24,pou_slice,place,16.71,0.00,-7.68,,,6212,42131,,repair_timing added at placement; 9:1 strip aspect; 121.66 x 102.60 um; SLVT 6.4%
top_place_dev_1,2026-12-24,pou_top,place,73.41,0.00,18.52,,,,,,development slice abstract without timing; SI tied low at repair: 6909 tie buffers
top_place_dev_2,2026-12-24,pou_top,place,2.83,0.00,18.61,,,,,,development slice abstract; chains in one serpentine end far from their ports
top_place_dev_3,2026-12-24,pou_top,place,50.48,0.00,18.68,,,,,,development slice abstract; chains out and back from the west edge
top_place_1,2026-12-24,pou_top,place,-344.77,-10733.30,-6.97,,,,,,slice views; scan ports at 30% of clk_core; core reset stage at the west end
top_place_2,2026-12-24,pou_top,place,42.23,0.00,-7.22,,,4407,23388,,scan ports and scan_en bounded by the shift period; core reset group at the south centre; 1141.51 x 128.79 um
top_groute_1,2026-12-24,pou_top,groute,-29.93,-368.58,-7.19,0,,4407,23388,,global route of top_place_2; 550 nets across the corridor beside the centre
slice_sweep2_24,2026-12-24,pou_slice,synth,,,,,,5534.6,40279,,pipelined RTL 0043429; OPEN_BARRIERS=24; 8853 flops; SLVT 2.6%
slice_sweep2_32,2026-12-24,pou_slice,synth,,,,,,6513.5,48437,,pipelined RTL; OPEN_BARRIERS=32; 10270 flops; SLVT 2.5%
slice_sweep2_40,2026-12-24,pou_slice,synth,,,,,,7516.9,55574,,pipelined RTL; OPEN_BARRIERS=40; 11802 flops; SLVT 3.6%
slice_sweep2_48,2026-12-24,pou_slice,synth,,,,,,8454.5,62152,,pipelined RTL; OPEN_BARRIERS=48; 13226 flops; SLVT 2.9%
slice_sweep2_56,2026-12-24,pou_slice,synth,,,,,,9529.5,71091,,pipelined RTL; OPEN_BARRIERS=56; 14650 flops; SLVT 3.1%
slice_place_3,2026-12-24,pou_slice,place,13.72,0.00,-6.72,,,6418,42505,,pipelined RTL at OPEN_BARRIERS=24; 123.50 x 104.22 um; 60.4% after repair; SLVT 3.2%; -11.4 ps before repair_timing
slice_place_4,2026-12-24,pou_slice,place,38.71,0.00,-6.72,,,6458,42691,,10 fF output load and scan pins at 30% of the period; 123.55 x 104.22 um; SLVT 2.3%; early sign-off PARTIAL
top_place_3,2026-12-24,pou_top,place,32.93,0.00,-7.39,,,,24159,,slice views of slice_place_4 (123.55 x 104.22 um); die 1156.63 x 130.41 um; 72.6% of the corridor and centre rows
top_place_4,2026-12-24,pou_top,place,43.99,0.00,-7.39,,,,,,south-centre pin region 1 um inside the centre; check_floorplan passes
slice_place_5,2026-12-24,pou_slice,place,37.60,0.00,-6.89,,,6405,,,placement rerun on the routing scripts' setup (clock wires estimated on M5); ideal clocks
slice_cts_1,2026-12-24,pou_slice,cts,0.04,0.00,6.05,,,6534,,629,197 LVT clock buffers; skew 14 ps by the tree builder; SRAM clocks on the nearest leaf; 629 hold buffers at 6 ps margin; hold at FF; setup at SS
slice_groute_1,2026-12-24,pou_slice,groute,5.08,0.00,6.60,0,,6573,,,-1.67 ps before incremental repair; busiest layers M3 and M4 at 34%; tightest gcell 89%
slice_route_1,2026-12-24,pou_slice,route,3.93,0.00,8.02,,0,6573,43521,,8 threads; 255250 um of wire; fillers after routing; extracted SS and FF in one session
slice_signoff_1,2026-12-24,pou_slice,signoff,6.97,,6.50,,0,6529,43521,,sign-off on the routed DEF; layout checks 7 of 7 pass; full run 23 passed and failed on design coverage gatesim structure record
slice_signoff_2,2026-12-24,pou_slice,signoff,6.97,,6.50,,0,6529,43521,,full run with --record after the unread inputs were listed; 23 passed; structure passes; design bench coverage gatesim fail on the bench and reference model
slice_signoff_3,2026-12-24,pou_slice,signoff,6.97,,6.50,,0,6529,43521,,whole run on slice_route_1 with the committed bench and models; 27 passed; gatesim fails on the burst run from seed 3 (RTL too); coverage 100/100; mutants 100/85; IR 0.59%
top_cts_1,2026-12-24,pou_top,cts,9.95,0.00,6.07,,,,,2065,trunk to the eight slice pins and one trunk delay stage; top registers 414 ps against slices' 393 at SS; 2065 hold buffers
top_groute_1,2026-12-24,pou_top,groute,29.99,0.00,8.18,58,,,,,58 gcell edges over the adjusted capacity with free tracks; tightest gcell 103% at the centre's south-east corner; 629 nets across the corridor cut
top_route_1,2026-12-24,pou_top,route,32.16,0.00,-5.54,,0,,37311,,flow extraction; hold misses at FF on the bare descriptor nets into the slices, worst into slices 4 to 6 (TNS -613.8 ps); 1004473 fillers
top_route_2,2026-12-24,pou_top,route,9.06,0.00,7.31,39,0,,41722,7174,port band (die 1156.63 x 133.92 um); trunk with four delay stages; top registers 43 ps after the slices at SS and 52 ps before at FF; 7174 hold buffers
slice_route_2,2026-12-24,pou_slice,route,2.26,0.00,6.42,,0,,43587,,30 ps extra hold at the descriptor pins; flow extraction
slice_signoff_4,2026-12-24,pou_slice,signoff,-0.37,,4.04,,0,,43587,,whole run on slice_route_2; 25 passed; setup misses 0.37 ps at ack_status[0] (pending); gatesim's burst miss pending; coverage 100/100; mutants 100/100; IR 0.59%
top_signoff_2,2026-12-24,pou_top,signoff,12.63,,7.36,,0,,38065,7174,whole run on top_route_2; 27 passed; levels and record fail; slices counted 0 mW in power and IR
top_ir_1,2026-12-24,pou_top,signoff,,,,,,,,,power and IR only, after slice_signoff_5 (OPEN); each slice at 24.46 mW; 204.7 mW in all; IR 0.85% VDD 0.93% VSS; split with the slice 1.43% and 1.52%
slice_signoff_5,2026-12-24,pou_slice,signoff,-0.37,,4.04,,0,,43587,,whole run on slice_route_2 with the setup miss listed; OPEN: 26 passed; open gatesim and slack
slice_route_3,2026-12-25,pou_slice,eco,12.30,0.00,8.30,,0,6547.5,42983,711,6-deep centre queues (credit counters 3 bits); centre inputs with a 20 ps minimum delay; LVT clock gates; chains regrouped by clock leaf; ECO stage; flow extraction
top_route_3a,2026-12-24,pou_top,groute,,,,12044,,,,,"regions for the queues, the sequencer and the register path: cells piled at the regions edges, 12,044 nets across the centre edge; global route failed (stopped)"
top_route_3b,2026-12-24,pou_top,place,,,,,,,,,30% partial blockage of the corridor beside the centre: legalization moved cells up to 176 um (HPWL +66%) and taps under it failed the placement check (stopped)
top_route_3,2026-12-25,pou_top,eco,7.32,0.00,7.17,846,0,,39956,4375,"trunk of repeaters 50 um apart; slices minus top -9.0 ps SS -11.3 ps FF; density 0.45 with routability; chains by clock leaf within each chain; 846 gcell edges over the adjusted capacity, all with free tracks"
top_route_4,2026-12-25,pou_top,eco,6.61,0.00,6.74,2105,0,,,1638,"core chains share whole clock leaves; hold repaired to 3 ps; slices minus top +9.0 ps SS -1.3 ps FF; 2,105 gcell edges over the adjusted capacity, all with free tracks, tightest 106%; flat setup +6.61 SS hold +6.74 FF; flat skew 53.5 ps SS 46.5 ps FF"
slice_signoff_6,2026-12-25,pou_slice,signoff,19.15,,7.34,,0,,42983,711,"whole run on slice_route_3 with --record; SIGNOFF PASS, 28 passed; IR 0.58% VDD 0.59% VSS; 24.40 mW; coverage 100/100; mutants 100/100"
top_signoff_3,2026-12-25,pou_top,signoff,,,,,,,,1638,"whole run on top_route_4; every check it reached passed (bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid); stopped by the memory limit in DRC while CI shared the machine; no verdict"
top_signoff_4,2026-12-25,pou_top,signoff,5.24,,6.83,,,,38485,1638,"layout checks without DRC on top_route_4 with --record; placement, macros, power, IR (0.89% VDD 0.95% VSS), LVS, parasitics, electrical, slack, corners passed; the rest not ended when recorded"
late_eco_1,2026-12-25,pou_slice_eco,eco,8.41,0.00,8.95,,0,,,,"late slice: retry then watermark scripts on slice_route_3; 96 and 98 cells of 300; EQUIVALENT to the late RTL; frozen, routing, placement, slack pass; late top retry not laid out (727 patch cells of 150)"
late_eco_2,2026-12-25,pou_top_eco,eco,6.55,0.00,7.24,,0,,,,"late top: commit retry on the clean run's base top with load-selective rewiring; patch 48 cells (727 before); 91 cells of 150 (72 added 16 resized 4 moved); hold repaired only where it fails; EQUIVALENT to the late RTL; frozen 7/7; on top_route_4 109 cells and frozen routing slack passed"
signoff_clean_1,2026-12-25,pou_slice,signoff,19.15,,7.34,,0,,42983,711,"clean make signoff at 2a8174f, whole run with --record; SIGNOFF PASS, 27 passed; IR 0.58% VDD 0.59% VSS; 24.40 mW; layout of slice_route_3 rebuilt unchanged"
signoff_clean_1,2026-12-25,pou_top,signoff,5.58,,7.24,1164,0,,38508,1914,"clean make signoff at 2a8174f, whole run with --record; SIGNOFF PASS, 28 passed; IR 0.89% VDD 0.95% VSS; 205.42 mW; flat setup +4.86 SS hold +7.24 FF; skew 59.0 SS 59.5 FF; IR split 1.47% 1.54%; 8,626 s wall"
signoff_clean_1,2026-12-25,pou_slice_eco,signoff,19.13,,8.80,,0,,43113,,"clean make signoff at 2a8174f, whole run with --record; SIGNOFF PASS, 28 passed, frozen included; late slice of late_eco_1 rebuilt unchanged"
signoff_clean_1,2026-12-25,pou_top_eco,signoff,,,,,,,,,"clean make signoff at 2a8174f: its late top took 211 cells of 150 (no-op rewirings, design review L13); whole run stopped at its start, no verdict"
slice_release_1,2026-12-25,pou_slice,release,19.15,,7.34,,0,,42983,711,"signoff run --release on the slice of slice_route_3 (the clean run's); SIGNOFF PASS, 29 passed, release true"
top_eco_signoff_1,2026-12-25,pou_top_eco,signoff,4.88,,7.24,,0,,38580,,"whole run of the kept late top (late_eco_2) at 2abf1cd with --record, on the clean run's base databases; SIGNOFF PASS, 30 passed, frozen 7/7; IR 0.89% VDD 0.95% VSS (split 1.47% 1.54%); 205.64 mW; flat setup at SS -6.4 ps at desc5_ready (open, L14)"
signoff_clean_2,2026-12-25,pou_slice,release,19.15,,7.34,,0,,42983,711,"clean make signoff RELEASE=1 at 6bfacbc, whole run with --release; SIGNOFF PASS, 28 passed, release true; IR 0.58% VDD 0.59% VSS; 24.40 mW"
signoff_clean_2,2026-12-25,pou_top,release,5.58,,7.24,1164,0,,38508,1914,"clean make signoff RELEASE=1 at 6bfacbc, whole run with --release; SIGNOFF PASS, 29 passed, release true; IR 0.89% VDD 0.95% VSS; 205.42 mW; flat setup +4.86 SS hold +7.24 FF; skew 59.0 SS 59.5 FF; IR split 1.47% 1.54%; 10,127 s wall for all four levels"
signoff_clean_2,2026-12-25,pou_slice_eco,release,19.13,,8.80,,0,,43113,,"clean make signoff RELEASE=1 at 6bfacbc, whole run with --release; SIGNOFF PASS, 29 passed, release true, frozen included; 96 and 98 cells of 300"
signoff_clean_2,2026-12-25,pou_top_eco,release,4.88,,7.24,,0,,38580,1914,"clean make signoff RELEASE=1 at 6bfacbc, whole run with --release; SIGNOFF PASS, 30 passed, release true, frozen 7/7; IR 0.89% VDD 0.95% VSS (split 1.47% 1.54%); 205.64 mW; flat setup +5.16 SS hold +7.24 FF (L14 fixed); 91 cells of 150"
spare_base_1,2026-12-25,pou_slice,record,15.46,,9.53,,0,6638.6,44388,,"spare-cell base, whole run with --record; SIGNOFF PASS, 28 passed; 1,122 spares (1.85%); IR 0.59%; 24.42 mW; utilization at first placement 58.7%"
spare_base_1,2026-12-25,pou_top,record,9.79,,7.53,838,0,6331.9,38705,1438,"spare-cell base, whole run with --record; SIGNOFF PASS, 29 passed; 972 spares (1.43%); IR 0.89% VDD 0.95% VSS; 205.71 mW; flat setup +6.81 SS hold +7.54 FF; skew 55.6 SS 44.5 FF; IR split 1.47% 1.54%"
metal_eco_1,2026-12-25,pou_slice_eco,record,8.09,,9.60,,0,6653.4,44522,,"retry in metal only (30 spares), watermark placed (144 cells); whole run with --record; SIGNOFF PASS, 29 passed, frozen 7/7"
metal_eco_1,2026-12-25,pou_top_eco,record,9.73,,7.53,,0,,38705,1438,"retry in metal only (60 spares), frozen 6/6 with base_layers; whole run with --record; SIGNOFF FAIL, 29 passed, slew 0.364 ns on one patch net; after the fanout repair (64 spares) electrical, slack and frozen pass in a partial run, slew 0.227 ns; flat setup +3.17 SS hold +7.54 FF"
spare_base_2,2026-12-26,pou_slice,record,16.43,,7.93,,0,6659.7,,,"spare-cell base for both metal-only changes (commit 63597dc), whole run with --record; SIGNOFF PASS, 28 passed; 1,190 spares (1.89%); IR 0.59%; 24.49 mW; utilization at first placement 59.0%"
spare_base_2,2026-12-26,pou_top,record,7.40,,7.26,1328,0,6311.3,38646,778,"whole run with --record beside the late top's; SIGNOFF FAIL, 25 passed, the constraint audit (sdc, exceptions, clocks, constrained) timed out at 60 min; 990 spares (1.46%); IR 0.90% VDD 0.95% VSS; 205.69 mW; flat setup -2.68 SS (open, pending) hold +0.11 FF; skew 55.2 SS 43.0 FF; IR split 1.48% 1.54%"
metal_eco_2,2026-12-26,pou_slice_eco,record,19.57,,6.19,,0,6659.7,,,"retry (27 spares) and watermark (119 spares) in metal only; whole run with --record; SIGNOFF PASS, 29 passed, frozen 6/6 with base_layers"
metal_eco_2,2026-12-26,pou_top_eco,record,7.4,,7.3,,,,,,"retry in metal only (58 spares); whole run with --record not finished: 22 passed incl. frozen 6/6, slack, electrical; constraint audit timed out at 60 min; drc and mutants still running at the stop; setup and hold from the run's timing reports; flat setup -2.64 SS (open) hold +0.14 FF"
spare_base_3,2026-12-26,pou_slice,record,19.16,,7.93,,0,6659.7,,,"spare_base_2 with the slice's last repair aimed at 25 ps (commit d02e32b), whole run with --record; SIGNOFF PASS, 28 passed; 1,190 spares (1.89%); IR 0.59%; 24.50 mW; utilization at first placement 59.0%"
spare_base_3,2026-12-26,pou_top,record,9.79,,7.11,682,0,6277.6,38102,919,"whole run with --record and patience 3 (commit 316f3e4); SIGNOFF PASS, 29 passed; 1,008 spares (1.50%); IR 0.90% VDD 0.95% VSS; 205.57 mW; flat setup +4.96 SS hold +0.27 FF; skew 53.8 SS 38.3 FF; IR split 1.48% 1.54%"
metal_eco_3,2026-12-26,pou_slice_eco,record,19.62,,6.10,,0,6659.7,,,"retry (27 spares) and watermark (119 spares) in metal only on spare_base_3; whole run with --record; SIGNOFF PASS, 29 passed, frozen 6/6 with base_layers"
metal_eco_3,2026-12-26,pou_top_eco,record,10.11,,7.11,,0,6277.6,38102,919,"retry in metal only (55 spares) on spare_base_3; whole run with --record and patience 3; SIGNOFF PASS, 30 passed, frozen 6/6 with base_layers; IR 0.95%; 205.61 mW; flat setup +5.02 SS hold +0.21 FF; IR split 1.48% 1.54%"
signoff_clean_3,2026-12-26,pou_slice,release,19.16,,7.93,,0,6659.7,44693,,"clean make signoff RELEASE=1 at 2f1b8c8 beside the locked limits, whole run with --release; SIGNOFF PASS, 29 passed, release true, lock passed; 1,190 spares; IR 0.59%; 24.50 mW; utilization at first placement 59.0%"
signoff_clean_3,2026-12-26,pou_top,release,9.79,,7.11,682,0,6277.6,38102,919,"clean make signoff RELEASE=1 at 2f1b8c8, whole run with --release; SIGNOFF PASS, 30 passed, release true; 1,008 spares; IR 0.90% VDD 0.95% VSS; 205.57 mW; flat setup +4.96 SS hold +0.27 FF; skew 53.8 SS 38.3 FF; IR split 1.48% 1.54%; 15,012 s wall for all four levels"
signoff_clean_3,2026-12-26,pou_slice_eco,release,19.62,,6.10,,0,6659.7,44693,,"clean make signoff RELEASE=1 at 2f1b8c8, whole run with --release; SIGNOFF PASS, 30 passed, release true, frozen 6/6 with base_layers; retry 27 and watermark 119 spares of 300, 0 base cells changed"
signoff_clean_3,2026-12-26,pou_top_eco,release,10.11,,7.11,,0,6277.6,38102,919,"clean make signoff RELEASE=1 at 2f1b8c8, whole run with --release; SIGNOFF PASS, 31 passed, release true, frozen 6/6 with base_layers; retry 55 spares of 150; IR 0.95%; 205.61 mW; flat setup +5.02 SS hold +0.21 FF; IR split 1.48% 1.54%"
spare_base_4,2026-12-27,pou_slice,record,28.59,,8.13,,0,6649.0,44817,,"walk ahead of appends (961c6b4) and slice spares of 41acc84, whole run with --record; SIGNOFF PASS, 28 passed; 1,155 spares (1.86%); IR 0.59%; 24.42 mW; utilization at first placement 58.7%"
spare_base_4,2026-12-27,pou_top,record,29.23,,2.63,626,0,6300.2,38261,869,"top hold uncertainty at slice 3's arbiter entries (04ff6c6), second whole run with --record and patience 3; SIGNOFF PASS, 29 passed (first run failed hold at FF by 4.17 ps); 954 spares (1.41%); IR 0.85% VDD 0.93% VSS; 205.28 mW; flat setup +16.69 SS hold +7.16 FF; skew 81.3 SS 58.9 FF; IR split 1.43% 1.52%"
metal_eco_4,2026-12-27,pou_slice_eco,record,22.55,,6.02,,0,6649.0,44817,,"retry (56 spares) and watermark (126 spares) in metal only on spare_base_4; second whole run with --record (first failed its design check with 13 bench runs); SIGNOFF PASS, 29 passed, frozen 6/6 with base_layers"
metal_eco_4,2026-12-27,pou_top_eco,record,28.94,,2.82,,0,6300.2,38261,869,"retry in metal only (56 spares) on spare_base_4; whole run with --record and patience 3 beside the base top's; SIGNOFF PASS, 30 passed, frozen 6/6 with base_layers; IR 0.93%; 205.34 mW; flat setup +9.43 SS hold +7.16 FF; IR split 1.43% 1.52%"
spare_base_5,2026-12-27,pou_slice,record,18.63,,6.51,,0,6637.9,44711,,"forwarded append (f5ec82e d2ba86e), outline and pins of spare_base_4 (29a01bc), 275 ps at the barrier rows (3d9d111), 11 um spare grid over the slice registers (ec3ec27); whole run with --record at baa9219; SIGNOFF PASS, 28 passed; 1,120 spares (1.83%); IR 0.99571% VDD; 24.52 mW; utilization at first placement 58.5%"
spare_base_5,2026-12-27,pou_top,record,-6.02,-11.43,-0.85,1466,0,6379.2,39184,1335,"first whole run at a8310e2, patience 3; SIGNOFF FAIL, 27 passed, slack (setup at SS into the channels' request registers, hold at FF into slice 2's arbiter entries) and levels (testbench changed after the slices' runs); led to 92d2e0e"
metal_eco_5,2026-12-27,pou_slice_eco,record,19.01,,6.51,,0,6637.9,44711,,"retry (19 spares) and watermark (126 spares) in metal only on spare_base_5; whole run with --record at baa9219; SIGNOFF PASS, 29 passed, frozen 6/6 with base_layers"
metal_eco_5,2026-12-27,pou_top_eco,record,8.5,,7.5,,0,,,1857,"retry in metal only (60 spares) on spare_base_5 at 92d2e0e, whole run with --record and patience 3 beside the base top's; SIGNOFF FAIL, 27 passed (slack 42 of 42, frozen, drc, mutants with only control mutant 102 alive); power, ir and levels failed for want of the late slice's report, whose run had been stopped and run again"
spare_base_6,2026-12-27,pou_top,record,14.60,,6.71,320,0,6413.2,39776,1724,"placer judges congestion on the global route stage's layers with its 0.25 adjustment (539830c); first global route 320 edges over the adjusted capacity by 321 tracks (1,466 on spare_base_5); whole run with --record and patience 3 at 539830c; SIGNOFF PASS, 29 passed; 206.5 mW; IR 0.93% VSS, split 1.85% VDD; 1,116 spares (1.62%); slice of spare_base_5"
metal_eco_6,2026-12-27,pou_slice_eco,record,19.01,,6.51,,0,6637.9,44711,,"retry (19 spares) and watermark (126 spares) in metal only, the late slice of metal_eco_5 byte for byte (DEF 91d9fa3e...) streamed again; whole run with --record at 539830c; SIGNOFF PASS, 29 passed, frozen 6/6 with base_layers"
metal_eco_6,2026-12-27,pou_top_eco,record,14.88,,6.71,,0,6413.2,,1724,"retry in metal only (55 spares) on spare_base_6; whole run with --record and patience 3 at 539830c, beside the base top's from its 28th minute; SIGNOFF PASS, 30 passed, frozen 6/6; 206.6 mW; IR 0.93% VSS; control mutant 102 alive (equivalent)"
