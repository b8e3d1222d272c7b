set ::clock_tree_built 1
source flow/pou_slice/setup.tcl
source flow/pou_slice/change_margin.tcl

# FILLERS OUT
remove_fillers

# REPAIR ON EXTRACTED WIRES
# Sign-off's extraction read setup 2.7 ps below the flow's on the first slice, and flat timing of the top
# read a slice path up to 19.1 ps below the slice's own figure (the trunk's reconvergence and the slice's
# clock entry), so the repair aims at 25 ps of setup and 4 ps of hold.
set_routing_layers -signal M2-M6 -clock M4-M6
set ::eco_setup_margin 25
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
report_stage eco
report_corners eco
report_clock_skew > $::env(REPORT_DIR)/eco_skew.rpt
report_clock_skew -hold >> $::env(REPORT_DIR)/eco_skew.rpt
