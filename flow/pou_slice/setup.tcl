source flow/common.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
}
read_sdc $::env(SDC)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
