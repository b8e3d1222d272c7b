set_thread_count $::env(THREADS)

# INPUTS
# A missing netlist ends the run. A missing parasitics file is timed without and listed, and the judge fails on it.
set missing {}
foreach name {TOP_NETLIST SLICE_NETLIST SDC} {
  if {![file readable $::env($name)]} {
    puts "flat: [string tolower $name] $::env($name) is missing"
    exit 1
  }
}
foreach name {TOP_SPEF SLICE_SPEF} {
  if {$::env($name) eq "" || ![file readable $::env($name)]} {
    lappend missing "[string tolower $name] [expr {$::env($name) eq "" ? "(none given)" : $::env($name)}]"
  }
}

# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
# Without LEF the design links from Liberty alone; physical-only cells become empty boxes.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(SLICE)"] {get_full_name $cell}]]
if {![llength $slices]} {
  puts "flat: no instance of $::env(SLICE) in $::env(TOP)"
  exit 1
}

# PARASITICS
if {[file readable $::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
}
if {[file readable $::env(SLICE_SPEF)]} {
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}

# CONSTRAINTS
# The SDC is the top's, as the top's own session at the same corner resolved it, with the reference
# registers of the port budgets named. A source file that still computes them is read behind the parasitics
# with the tree marked as built, and then picks them among the flat design's registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The SRAM models have a typical view only, so the slice's constraints derate them by 10% at every corner.
# The top's constraints do not, and the flat session adds the same derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
