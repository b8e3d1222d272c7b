source flow/pou_top/setup.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# SCAN CHAINS
source flow/pou_top/scan_stitch.tcl

# PORT BUFFERS
# Descriptor ports land on the slices' own input flops a micron below the north edge, where the
# top has no rows. Their nets stay bare, so no port buffer is dragged down into the corridor.
foreach port [get_ports {desc*_valid desc*_ready desc*_data[*]}] {
  set_dont_touch [get_nets -of_objects $port]
}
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
