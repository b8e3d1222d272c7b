# LATE CHANGE MARGIN
# The commit retry puts a spare gate on the response decode ahead of the target sequencer's joined and
# in-flight sets, which adds up to about 60 ps there when the change is made in metal only. The base stages
# keep that much more setup slack at those registers through an uncertainty of their own, which the sign-off
# constraints do not hold.
set margin_pins {}
foreach cell [get_cells -quiet u_target_sequencer.*] {
  if {[regexp {^u_target_sequencer\.(joined|in_flight)\[} [get_full_name $cell]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend margin_pins $pin
      }
    }
  }
}
if {![llength $margin_pins]} {
  error "change margin: no sequencer register found"
}
set_clock_uncertainty -setup 85 $margin_pins
