set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SPARES BY FUNCTION
# The repair may size a spare flop, so spares count by function, without drive and flavour.
proc spare_function {master_name} {
  if {[regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name -> family]} {
    return $family
  }
  return $master_name
}
set spares {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILL* [$master getName]] || [string match TAP* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict lappend spares [spare_function [$master getName]] [list $x $y]
    set spare_area [expr {$spare_area + $area}]
  }
}
set report [open $::env(REPORT_DIR)/spares.rpt w]
set total 0
foreach master [lsort [dict keys $spares]] {
  incr total [llength [dict get $spares $master]]
}
puts $report [format "spares %d cells %.1f um2 of %.1f um2 of cells (%.2f%%)" $total $spare_area $cell_area \
  [expr {100.0 * $spare_area / $cell_area}]]
foreach master [lsort [dict keys $spares]] {
  puts $report [format "type %s %d" $master [llength [dict get $spares $master]]]
}

# REACH
# The longest Manhattan distance from any cell of a unit to the nearest spare of each function.
foreach pattern $::spare_reach_units {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells [$inst getLocation]
    }
  }
  set worst 0
  foreach master [lsort [dict keys $spares]] {
    set longest 0
    foreach cell $cells {
      lassign $cell cx cy
      set nearest -1
      foreach spare [dict get $spares $master] {
        lassign $spare sx sy
        set distance [expr {abs($sx - $cx) + abs($sy - $cy)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      set longest [expr {max($longest, $nearest)}]
    }
    puts $report [format "reach %s %s %.1f um" $pattern $master [expr {double($longest) / $dbu}]]
    set worst [expr {max($worst, $longest)}]
  }
  puts $report [format "reach %s all %.1f um over %d cells" $pattern [expr {double($worst) / $dbu}] [llength $cells]]
}
close $report
set handle [open $::env(REPORT_DIR)/spares.rpt]
foreach line [split [read $handle] "\n"] {
  if {[string match spares* $line] || [string match "reach * all *" $line]} {
    puts "spare cells: $line"
  }
}
close $handle
