source scripts/flat_load.tcl

# CLOCK ARRIVALS
# Skew is taken from the rising-edge arrival at each register clock pin with the derates removed, so it is the
# tree's own spread; OCV stays in the flat timing. Clock gates are no registers here.
unset_timing_derate
set clock [get_clocks $::env(CLOCK)]
set output [open $::env(OUTPUT) w]
puts $output "# mode $::env(SIGNOFF_MODE) corner [lindex $::env(CORNERS) 0] clock $::env(CLOCK)"
foreach item $missing {
  puts $output "# missing $item"
}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} continue
  puts $output [format "%s\t%s\t%.3f" [get_full_name $pin] $master [get_property $pin arrival_max_rise]]
}
close $output
