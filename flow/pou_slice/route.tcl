set ::clock_tree_built 1
source flow/pou_slice/setup.tcl
source flow/pou_slice/change_margin.tcl

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# FILLERS
# Fillers carry only the supply rails, so they go in after routing without touching a wire.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SAVE
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# REPORTS
extract_parasitics -for_timing
report_stage route
report_corners route
report_clock_skew > $::env(REPORT_DIR)/route_skew.rpt
report_clock_skew -hold >> $::env(REPORT_DIR)/route_skew.rpt
foreach corner {slow fast} {
  puts [format "clock latency %s: mean %.1f ps" $corner [mean_clock_arrival clk_core $corner]]
}
