source flow/common.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SLICE_LEF)] {
  read_lef $lef
}
# Stages from the clock tree on time setup at the slow corner and hold at both, each corner with
# the slice's timing view of that corner.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(SLICE_LIB)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(SLICE_FAST_LIB)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(SLICE_LIB)] {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design pou_top
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M5
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# REPORTS BY CORNER
proc report_corners {name} {
  set file [open $::env(REPORT_DIR)/${name}_corners.rpt w]
  foreach scene [sta::scenes] {
    set line [list $name [$scene name]]
    foreach side {max min} {
      lappend line $side [format "wns %.2f tns %.2f" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    puts $file [join $line]
    puts [join $line]
  }
  close $file
}
