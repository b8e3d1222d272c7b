source scripts/flat_load.tcl

# SUMMARY
# One line a corner and side. The judge takes setup at the slow and typical corners and hold at the fast
# and typical ones, lists the rest, and wants one corner a session.
set mode $::env(SIGNOFF_MODE)
set report [open $::env(OUTPUT) w]
puts $report "mode $mode"
puts $report "corners [join $::env(CORNERS) { }]"
puts $report "instances [join $slices { }]"
foreach item $missing {
  puts $report "missing $item"
}

# PARASITIC COVERAGE
# Drivers with no parasitics, counted by level; partly annotated ones are those whose loads the file does not join.
set unannotated(top) 0
set unannotated(slices) 0
set partial 0
set listing none
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) partially unannotated} $line -> count]} {
    set partial $count
    set listing partial
  } elseif {[regexp {Found \d+ unannotated} $line]} {
    set listing none
  } elseif {$listing eq "none" && [regexp {^\s+(\S+)$} $line -> pin]} {
    set level [expr {[lsearch -exact $slices [lindex [split $pin /] 0]] >= 0 ? "slices" : "top"}]
    incr unannotated($level)
    if {$level eq "top" && $unannotated(top) <= 10} {
      puts $report "unannotated $pin"
    }
  }
}
puts $report "annotation unannotated_top $unannotated(top)"
puts $report "annotation unannotated_slices $unannotated(slices)"
puts $report "annotation partial $partial"

# SLACK
set judged {SS max FF min TT max TT min}
foreach scene [sta::scenes] {
  set scene_of([$scene name]) $scene
}
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene_of($corner) $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_of($corner) $side]]
    puts $report [format "slack %s_%s_%s wns %.2f tns %.2f" $mode $corner $check $wns $tns]
    if {$wns < 0} {
      with_output_to_variable ends {report_checks -path_delay $side -scenes $corner -slack_max 0 \
        -group_path_count 1000000 -format end}
      foreach line [split $ends "\n"] {
        if {[regexp {^(\S+)\s.*\s(-[\d.]+) \(VIOLATED\)} $line -> endpoint slack]} {
          puts $report "violator ${mode}_${corner}_$check $endpoint $slack"
        }
      }
    }
  }
}
flush $report

# WORST PATHS
# The summary ends once these are written, so that a session stopped on the way leaves a report the
# judge refuses.
file delete $::env(OUTPUT).paths
foreach {corner side} $judged {
  if {[lsearch -exact $::env(CORNERS) $corner] < 0} {
    continue
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set paths $::env(PATHS)
  puts "flat: $mode $corner $check"
  set heading [open $::env(OUTPUT).paths a]
  puts $heading "WORST $check PATHS, $mode $corner"
  close $heading
  report_checks -path_delay $side -scenes $corner -group_path_count $paths -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $::env(OUTPUT).paths
}
puts $report "complete"
close $report
