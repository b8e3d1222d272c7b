source flow/pou_top/setup.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# SCAN CHAINS
source flow/pou_top/scan_stitch.tcl

# PORT BUFFERS
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage placed

# SAVE
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
