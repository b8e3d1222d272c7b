set ::clock_tree_built 1
source flow/pou_top/setup.tcl
source flow/pou_top/change_margin.tcl

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SAVE
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells {FILLER*} $::env(OUTPUT_NETLIST)

# REPORTS
extract_parasitics
write_spef $::env(OUTPUT_SPEF)
extract_parasitics -for_timing
report_stage route
report_corners route
report_clock_skew > $::env(REPORT_DIR)/route_skew.rpt
report_clock_skew -hold >> $::env(REPORT_DIR)/route_skew.rpt
