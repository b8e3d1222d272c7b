# LATE CHANGE MARGIN
# The commit retry gates the acknowledgment decode with up to three spare gates ahead of the barrier rows'
# completion logic. Made in metal only on spares they took 116 to 168 ps at SS there (an SLVT AO21, INV and
# AND2 from the acknowledgment register into the decode's buffer, the AO21 driving up to 16 rewired nets),
# as the patch, made again on each base, rewires more or fewer nets. On the base of the forwarded append the
# patch took four spare gates and a spare buffer, about 265 ps. The base stages keep 275 ps more setup slack
# at the rows' registers than the clock's 25 ps of uncertainty, through an uncertainty of their own, which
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
set_clock_uncertainty -setup 300 $margin_pins
