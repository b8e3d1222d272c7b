set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set options {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $assignment
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

# REGISTERS
# Registers keep their names, polarity and count, so that the RTL checks and eqcheck pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
# Port budgets count from the mean clock arrival at the registers, so the tree's depth is no part of them.
foreach clock [all_clocks] {
  set_clock_latency 0 $clock
}

# KEPT INSTANCES
# Clock gates and SRAM macros are instantiated by the wrappers and must survive as written.
set kept [get_cells -hierarchical *.u_icg]
if {![llength $kept]} {
  error "no clock gate instance found"
}
set_dont_touch $kept

# BUILD
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage -flat > $::env(SYNTH_REPORT)
write_netlist -flat $::env(SYNTH_NETLIST)
