set ::clock_tree_built 1
source flow/pou_slice/setup.tcl

# PARASITICS
# The routed wires are extracted with the platform's rules, the one set that it has for every corner.
# The SS session also writes them out, couplings included, for flat timing at the top.
if {$::env(CORNER) eq "SS"} {
  extract_parasitics
  write_spef $::env(OUTPUT_SPEF)
}
extract_parasitics -for_timing

# TIMING VIEW
# One corner is loaded, so the view carries that corner's clock-to-output and checks alone.
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $::env(OUTPUT_LIB)

# ABSTRACT AND NETLIST
# Every layer that the slice uses is blocked over its die, so the top routes over it only above M6.
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
  write_verilog -remove_cells {FILLER*} $::env(OUTPUT_NETLIST)
}
