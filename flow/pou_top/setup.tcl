source flow/common.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SLICE_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(SLICE_LIB)] {
  read_liberty $lib
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design pou_top
}
read_sdc $::env(SDC)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
