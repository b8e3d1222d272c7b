source flow/pou_slice/setup.tcl
source flow/pou_slice/change_margin.tcl

# SCAN FLOPS
source scripts/scan_swap.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -timing_driven -density 0.65

# SPARE CELLS
# One group holds the cell types of the slice's two late patches as made in metal only, a flop pair, the
# hold repair's buffers and SLVT copies of the four types that the patches put on their fastest paths.
# Groups stand on a 35 um grid over the rows, every 30 um over the intake's decide stage, every 11 um
# over the slice registers and their south configuration pin registers, grown by 20 um, and every 10 um over
# the pin registers grown by 5 um, which the south edge cuts off the others, where both late
# changes land. A point of the 35 um grid inside one of those boxes is left out. The OR2 count follows the
# retry patch, whose gating of shared decodes has taken up to 18 of them, and the OA21 count the watermark
# and retry together, which take up to 10.
set spare_mix {
  INVx1_ASAP7_75t_R 3 INVx2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1 AND3x1_ASAP7_75t_R 2 AND4x1_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 5 OR3x1_ASAP7_75t_R 1 OR4x1_ASAP7_75t_R 2
  AO21x2_ASAP7_75t_R 1 AO221x1_ASAP7_75t_R 2 AO32x1_ASAP7_75t_R 2 AO332x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 2 OA22x2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_SL 1 AND2x2_ASAP7_75t_SL 1 OR2x2_ASAP7_75t_SL 1 AO21x2_ASAP7_75t_SL 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock clk_core
set spare_halo 2.0
set spare_pitch {35 35}
set spare_skip_covered 1
set spare_dense {u_intake.decide_* 30 0 u_slice_regs.* 11 20 u_slice_regs.cfg_*_q* 10 5}
source scripts/spare_cells.tcl
source scripts/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
set spare_reach_units {u_intake.decide_* u_slice_regs.* u_slice_regs.cfg_*_q*}
source scripts/spare_report.tcl

# REPORTS
estimate_parasitics -placement
report_stage place

# SAVE
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
