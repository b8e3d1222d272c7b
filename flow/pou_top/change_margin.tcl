# LATE CHANGE MARGIN
# The commit retry gates the response decode of each sequencer entry ahead of the target sequencer's joined
# and in-flight sets. Made in metal only, an entry's decode becomes a spare AND4 and INV behind a spare buffer
# on the response decode, which took 257 ps at SS on the corridor's spares where the base's own decode took
# about 60. The base stages keep 190 ps more setup slack at those registers than the clock's 25 ps of
# uncertainty, through an uncertainty of their own, which the sign-off constraints do not hold.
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
set_clock_uncertainty -setup 215 $margin_pins

# The response decode that the retry gates also feeds the sequencer's acknowledgment registers, and the
# patch's taps on it load its gates: one spare input on a NAND2 of the decode cost a base path into ack_kind
# 10 ps at SS, from +6.8 to -3.3 ps. Those registers keep 20 ps more than the clock's uncertainty.
set ack_pins {}
foreach cell [get_cells -quiet u_target_sequencer.*] {
  if {[regexp {^u_target_sequencer\.ack_(valid|kind|target|status)\[} [get_full_name $cell]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend ack_pins $pin
      }
    }
  }
}
if {![llength $ack_pins]} {
  error "change margin: no acknowledgment register found"
}
set_clock_uncertainty -setup 45 $ack_pins
