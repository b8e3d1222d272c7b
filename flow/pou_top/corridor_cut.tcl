# CORRIDOR CUT
# Nets whose route crosses the vertical line 5 um west of the centre, under the slices, count
# the lengthwise wires at the corridor's densest point.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice3 [[$block findInst u_slice3] getBBox]
set cut [expr {[$slice3 xMax] + 5 * $dbu}]
set corridor_top [$slice3 yMin]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set west 0
  set east 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] >= $corridor_top} continue
    if {[$box xMin] < $cut} { set west 1 }
    if {[$box xMax] > $cut} { set east 1 }
  }
  if {$west && $east} { incr crossing }
}
puts "corridor cut: $crossing nets cross x = [expr {double($cut) / $dbu}] um below y = [expr {double($corridor_top) / $dbu}] um"
