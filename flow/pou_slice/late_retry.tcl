set ::clock_tree_built 1
source flow/pou_slice/setup.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# PATCH
# The commit retry's logic and its three flops take spare cells of the routed slice. No cell moves, fill
# included, and only nets whose pins changed are routed again.
global_route -start_incremental
source scripts/eco_spare.tcl
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORT_DIR)/late_retry_drc.rpt -verbose 1

# REPAIR WITH SPARES
# Setup is mended with SLVT spares below 10 ps, since sign-off read the late slice 3 ps below its own report
# (metal_eco_1), and hold with spare buffers below 4 ps at both corners.
set ::spare_hold_margin 4
set ::spare_setup_margin 10
set ::spare_report late_retry
source scripts/eco_spare_repair.tcl

# SAVE
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells {FILLER*} $::env(OUTPUT_NETLIST)

# REPORTS
extract_parasitics
write_spef $::env(OUTPUT_SPEF)
extract_parasitics -for_timing
report_stage late_retry
report_corners late_retry
