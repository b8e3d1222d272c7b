set ::clock_tree_built 1
source $::env(SETUP_SCRIPT)

# PARASITICS
# The kit's extraction rules hold a single model, so every corner's SPEF carries the same wires. Each is
# still written in its own corner's session, beside that corner's timing view.
if {[info exists ::env(OUTPUT_SPEF)]} {
  extract_parasitics
  write_spef $::env(OUTPUT_SPEF)
}

# TIMING VIEW
# One corner is loaded, so the view carries that corner's clock-to-output and checks alone.
if {[info exists ::env(OUTPUT_LIB)]} {
  extract_parasitics -for_timing
  write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $::env(OUTPUT_LIB)
}

# ABSTRACT
# Every layer that the level uses is blocked over its die.
if {[info exists ::env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}

# CONSTRAINTS
# The mode's constraints as sign-off reads them, with the mode's variables and the clock arrivals resolved.
if {[info exists ::env(OUTPUT_SDC)]} {
  write_sdc $::env(OUTPUT_SDC)
}
