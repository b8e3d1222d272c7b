# LATE CHANGE MARGIN
# The commit retry gates the acknowledgment decode with up to three spare gates ahead of the barrier rows'
# completion logic, which adds up to about 100 ps there when the change is made in metal only. The base
# stages keep that much more setup slack at the rows' registers through an uncertainty of their own, which
# the sign-off constraints do not hold.
set margin_pins {}
foreach cell [get_cells -quiet u_barrier_table.g_row*] {
  if {[regexp {\.(complete|failed)\$} [get_full_name $cell]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend margin_pins $pin
      }
    }
  }
}
if {![llength $margin_pins]} {
  error "change margin: no barrier row register found"
}
set_clock_uncertainty -setup 105 $margin_pins
