source flow/pou_slice/setup.tcl

# SCAN FLOPS
source scripts/scan_swap.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -timing_driven -density 0.65
source scripts/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage place

# SAVE
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
