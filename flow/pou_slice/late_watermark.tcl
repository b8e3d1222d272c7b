set ::clock_tree_built 1
source flow/pou_slice/setup.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# FILLERS OUT
remove_fillers

# PATCH
# The barrier watermark is placed, not made in metal only, because on spare cells its path from the compare
# flops into the decide stage's accept missed setup by 66 ps at SS. Its logic and its eleven flops go into
# the slice that the retry left, every other cell stays locked while the new ones are legalized, and only
# nets whose pins changed are routed again.
global_route -start_incremental
source scripts/eco_apply.tcl
global_connect
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORT_DIR)/late_watermark_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# The same margins as the base layout's last stage: 5 ps of setup and 4 ps of hold.
set ::eco_setup_margin 5
set ::eco_hold_margin 4
source $::env(ECO_REPAIR)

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
report_stage late_watermark
report_corners late_watermark
