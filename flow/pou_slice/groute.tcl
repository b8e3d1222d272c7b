set ::clock_tree_built 1
source flow/pou_slice/setup.tcl
source flow/pou_slice/change_margin.tcl

# GLOBAL ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -verbose -congestion_report_file $::env(REPORT_DIR)/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage groute_built
report_corners groute_built

# TIMING REPAIR
# Repairs on routed estimates keep the same hold margin as after the tree; the touched nets are routed again.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
global_route -end_incremental
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_stage groute
report_corners groute
report_clock_skew > $::env(REPORT_DIR)/groute_skew.rpt

# SAVE
write_db $::env(OUTPUT_DB)
