set ::clock_tree_built 1
source flow/pou_top/setup.tcl
source flow/pou_top/change_margin.tcl

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file $::env(REPORT_DIR)/groute_congestion.rpt
source flow/pou_top/corridor_cut.tcl
estimate_parasitics -global_routing
report_stage groute_built
report_corners groute_built

# TIMING REPAIR
global_route -start_incremental
repair_design
repair_timing -setup
# The top keeps 3 ps of hold in hand, not the slice's 6: flat timing reads the top's own paths as
# the top does, and only the slice's inner paths worse.
repair_timing -hold -hold_margin 3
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
