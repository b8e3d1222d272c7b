source flow/pou_top/setup.tcl

# GLOBAL PLACEMENT
# The top is short of lengthwise tracks near the centre, not of rows: its cells take about 13% of the
# rows. A low target density and the placer's routability mode spread the centre's logic over the
# centre's rows instead of packing it against the corridor where the buses converge.
global_placement -timing_driven -routability_driven -density 0.45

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
