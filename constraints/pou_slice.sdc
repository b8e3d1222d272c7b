set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# CLOCKS
set period [expr {$mode eq "shift" ? 10000.0 : 847.0}]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 25.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# MODES
# Functional mode holds scan_en low, so the clock gates and scan muxes are timed in mission state.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds scan_en high, so only the chains are timed, at the shift clock.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
# The flow sets no mode and leaves scan_en free, so gated registers are timed and hold-repaired in both states.

# PORT GROUPS
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set desc_outputs [get_ports desc_ready]
set centre_inputs [get_ports {rst_core_n rel_credit[*] ack_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set centre_outputs [get_ports {rel_valid rel_data[*] cfg_rvalid cfg_rdata[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# BOUNDARY CELLS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# Each output sees about 50 um of wire to a port register in the top.
set_load 10.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Descriptor pins keep the top's 340 ps plus 30 ps for the stub from the die edge and the clock offset.
set_input_delay {*}$outside -max 370.0 $desc_inputs
# The top's clock puts its registers at most 20 ps from the slices' at either corner, and the port
# buffer in the top's north band is the only cell on these nets, so the slice keeps 20 ps of extra hold
# at the descriptor pins itself.
set_input_delay {*}$outside -min -20.0 $desc_inputs
set_output_delay {*}$outside -max 370.0 $desc_outputs
set_output_delay {*}$outside -min 0.0 $desc_outputs

# Centre pins leave the slice 150 ps from pin to register and 200 ps from register to pin. A centre
# input comes from a register in the top across the corridor, at least 20 ps after the mean at FF, so
# the slice puts no hold buffers on it for the OCV of the whole insertion delay.
set_input_delay {*}$outside -max 672.0 $centre_inputs
set_input_delay {*}$outside -min 20.0 $centre_inputs
set_output_delay {*}$outside -max 622.0 $centre_outputs
set_output_delay {*}$outside -min 0.0 $centre_outputs

# Scan pins take 30% of the period in every mode, which leaves scan_en most of it for its tree to every scan flop and gate.
set scan_delay [expr {0.3 * $period}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models have a typical view only, so their delays carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
