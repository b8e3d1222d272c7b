source flow/pou_slice/setup.tcl

# PARASITICS
estimate_parasitics -placement

# TIMING VIEW
# One corner is loaded, so the view carries that corner's clock-to-output and checks alone.
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $::env(OUTPUT_LIB)

# ABSTRACT
# Every layer that the slice uses is blocked over its die, so the top routes over it only above M6.
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
