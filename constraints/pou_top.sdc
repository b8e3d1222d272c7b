# Sign-off names its mode. The flow sets none and times func with scan_en and test_mode free,
# so that gated and scan paths are timed and repaired.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
  set reg_period 10000
} else {
  set core_period 847
  set reg_period 5000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# TEST CONTROLS
if {$mode eq "func"} {
  # Functional mode: scan chains idle and clock gates under their own enables.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: both resets come from their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every scan flop takes SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the reset pins bypass their synchronizers.
  set_case_analysis 1 [get_ports test_mode]
}

# PORT LOADS AND DRIVERS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_at [at_mean_arrival clk_core]
set reg_at [at_mean_arrival clk_reg]

# DESCRIPTOR PORTS
set desc_in [get_ports {desc*_valid desc*_data[*]}]
set desc_out [get_ports desc*_ready]
set_input_delay {*}$core_at -max 340 $desc_in
set_input_delay {*}$core_at -min 0 $desc_in
set_output_delay {*}$core_at -max 340 $desc_out
set_output_delay {*}$core_at -min 0 $desc_out

# FABRIC PORTS
set fabric_in [get_ports {fab_req*_credit fab_rsp_valid fab_rsp_data[*]}]
set fabric_out [get_ports {fab_req*_valid fab_req*_data[*] fab_rsp_ready}]
set_input_delay {*}$core_at -max 380 $fabric_in
set_input_delay {*}$core_at -min 0 $fabric_in
set_output_delay {*}$core_at -max 380 $fabric_out
set_output_delay {*}$core_at -min 0 $fabric_out

# REGISTER PORT
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_at -max 2500 $register_in
set_input_delay {*}$reg_at -min 0 $register_in
set_output_delay {*}$reg_at -max 2500 $register_out
set_output_delay {*}$reg_at -min 0 $register_out

# SCAN PORTS
# Chains 0 to 70 shift on clk_core and chain 71 on clk_reg. The tester gets 30% of the shift
# period each way.
set scan_core_in {}
set scan_core_out {}
for {set bit 0} {$bit < 71} {incr bit} {
  lappend scan_core_in scan_in\[$bit\]
  lappend scan_core_out scan_out\[$bit\]
}
set scan_core_in [get_ports $scan_core_in]
set scan_core_out [get_ports $scan_core_out]
set scan_reg_in [get_ports {scan_in[71]}]
set scan_reg_out [get_ports {scan_out[71]}]
if {$mode eq "shift"} {
  set_input_delay {*}$core_at -max [expr {0.3 * $core_period}] $scan_core_in
  set_input_delay {*}$core_at -min 0 $scan_core_in
  set_output_delay {*}$core_at -max [expr {0.3 * $core_period}] $scan_core_out
  set_output_delay {*}$core_at -min 0 $scan_core_out
  set_input_delay {*}$reg_at -max [expr {0.3 * $reg_period}] $scan_reg_in
  set_input_delay {*}$reg_at -min 0 $scan_reg_in
  set_output_delay {*}$reg_at -max [expr {0.3 * $reg_period}] $scan_reg_out
  set_output_delay {*}$reg_at -min 0 $scan_reg_out
} elseif {$mode eq "flow"} {
  # The flow runs at the functional clock. Scan ports keep shift's zero minimum delays, so that hold
  # into the first flop of each chain is repaired, and the 10 ns shift period bounds them for setup.
  set_input_delay {*}$core_at 0 $scan_core_in
  set_output_delay {*}$core_at 0 $scan_core_out
  set_input_delay {*}$reg_at 0 $scan_reg_in
  set_output_delay {*}$reg_at 0 $scan_reg_out
  # Bounded by the shift period, which the flow does not run at.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # Bounded by the shift period, as for scan_in.
  set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
} else {
  # Outside shift the chains carry nothing to the tester, and the slices' scan outputs alone take
  # 300 ps from the clock. Their ports are bounded by the 10 ns shift period instead of clk_core.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # The tester drives scan_in only in shift, so func has no hold check on it.
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # Bounded by the shift period, as for scan_in.
  set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  # The tester samples scan_out only in shift, so func has no hold check on it.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# RESETS
# Both reset pins are asynchronous to every clock. A pin reaches its synchronizer and, in test mode,
# the registers behind the bypass mux, so it is bounded by one core period rather than timed to an edge.
set_max_delay 847 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# No hold check on an asynchronous pin: each synchronizer releases its reset on its own clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# TEST CONTROLS IN THE FLOW
if {$mode eq "flow"} {
  # scan_en and test_mode change only while the clocks stand between shift and capture, and they
  # reach registers of both clocks and every slice, so they are bounded by the 10 ns shift period
  # rather than timed to either clock.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  # Static controls need no hold check.
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# REGISTER PORT CROSSING
# Each level of the four-phase handshake, and each side's view of the other's reset, passes a
# two-flop synchronizer. The request bus (address, write data, direction) and the returned read
# data are held steady while the level crosses. One clk_core period bounds every crossing wire,
# so each held bus settles before the level that announces it is seen on the far side.
set core_synchronizers [get_cells {u_reg_port.u_request_sync.stage1* u_reg_port.u_register_alive_sync.stage1*}]
set reg_synchronizers [get_cells {u_reg_port.u_ack_sync.stage1* u_reg_port.u_core_alive_sync.stage1*}]
set request_bus [get_cells {u_reg_port.access_write* u_reg_port.access_address* u_reg_port.access_wdata*}]
set return_bus [get_cells u_reg_port.core_rdata*]

# Request level and register-side reset into their clk_core synchronizers.
set_max_delay 847 -ignore_clock_latency -from [get_clocks clk_reg] -to $core_synchronizers
# Asynchronous clocks: no hold relation at a synchronizer's first stage.
set_false_path -hold -from [get_clocks clk_reg] -to $core_synchronizers
# Acknowledge level and core-side reset into their clk_reg synchronizers.
set_max_delay 847 -ignore_clock_latency -from [get_clocks clk_core] -to $reg_synchronizers
# Asynchronous clocks: no hold relation at a synchronizer's first stage.
set_false_path -hold -from [get_clocks clk_core] -to $reg_synchronizers
# Held request bus, read by the configuration master after the request level is synchronized.
set_max_delay 847 -ignore_clock_latency -from $request_bus -to [get_clocks clk_core]
# The bus is steady from before the request rises until after it falls, so hold cannot fail.
set_false_path -hold -from $request_bus -to [get_clocks clk_core]
# Held read data, captured in clk_reg after the acknowledge level is synchronized.
set_max_delay 847 -ignore_clock_latency -from $return_bus -to [get_clocks clk_reg]
# The read data is steady while the acknowledge is up, so hold cannot fail.
set_false_path -hold -from $return_bus -to [get_clocks clk_reg]
