source flow/pou_top/setup.tcl
source flow/pou_top/change_margin.tcl

# GLOBAL PLACEMENT
# The top is short of lengthwise tracks near the centre, not of rows: its cells take about 13% of the
# rows. A low target density and the placer's routability mode spread the centre's logic over the
# centre's rows instead of packing it against the corridor where the buses converge. The placer judges
# congestion by global routes on the layers and with the capacity that the global route stage keeps
# (25% back), so that it makes room where that stage would be short of tracks.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -routability_driven -density 0.45

# SPARE CELLS
# One group holds the cell types of the commit retry's patch, a scan flop, the hold repair's buffers and
# SLVT copies of the patch's fastest types. Groups stand every 70 um along the corridor and 25 um up the
# centre, every 16 um over the response path grown by 12 um, and every 40 um over the target sequencer and
# the fabric arbiter, where the late change lands. The corridor is the top's tightest area, so it takes no
# finer grid.
set spare_mix {
  INVx1_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 AND4x1_ASAP7_75t_R 2
  OR2x2_ASAP7_75t_R 2 OR4x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
  INVx1_ASAP7_75t_SL 1 AND4x1_ASAP7_75t_SL 1 OR2x2_ASAP7_75t_SL 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock clk_core
set spare_halo 2.0
set spare_pitch {70 25}
set spare_dense {u_response.* 16 12 u_target_sequencer.* 40 0 u_fabric_arbiter.* 40 0}
source scripts/spare_cells.tcl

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
set spare_reach_units {u_target_sequencer.* u_fabric_arbiter.* u_response.*}
source scripts/spare_report.tcl

# REPORTS
estimate_parasitics -placement
report_stage placed

# SAVE
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
