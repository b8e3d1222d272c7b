set ::clock_tree_built 1
source flow/pou_top/setup.tcl
source flow/pou_top/change_margin.tcl

# FILLERS OUT
remove_fillers

# REPAIR ON EXTRACTED WIRES
# Sign-off's extraction read setup 2.7 ps below the flow's on the first slice, so the repair aims at
# 5 ps of setup and 4 ps of hold.
set_routing_layers -signal M2-M7 -clock M4-M7
set ::eco_setup_margin 5
set ::eco_hold_margin 4

# Sign-off reads the clock of the fabric arbiter entries of slices 2 and 3 up to 14 ps later at FF than this
# stage does, since it extracts their branch slower, and a hold margin of 16 ps for every register cost setup
# elsewhere. Those entries alone take 12 ps more hold uncertainty here. Sign-off also reads the paths from
# the entries' read pointers into the channels' request registers about 12 ps below this stage at SS, so
# those registers take 12 ps more setup uncertainty.
set_clock_uncertainty -hold 20 [get_pins {u_fabric_arbiter.g_slice\[2\].g_parity*.g_entry*.stored*/CLK}]
set_clock_uncertainty -hold 20 [get_pins {u_fabric_arbiter.g_slice\[3\].g_parity*.g_entry*.stored*/CLK}]
set_clock_uncertainty -setup 37 [get_pins {u_fabric_arbiter.g_channel*.record_q*/CLK}]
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
