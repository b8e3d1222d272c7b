# SCAN FLOPS
# The scan twin of a flop master, or "" where the kit has none (DFFHQNx2 maps to SDFHx2).
proc scan_master_of {master} {
  set name [$master getName]
  if {![regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} scan_name]} {
    return ""
  }
  set scan [[ord::get_db] findMaster $scan_name]
  if {$scan eq "NULL"} {
    return ""
  }
  return $scan
}

# REPORTS
proc report_stage {name} {
  set directory $::env(REPORT_DIR)
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $directory/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $directory/${name}_hold.rpt
  report_worst_slack -max > $directory/${name}_summary.rpt
  report_tns >> $directory/${name}_summary.rpt
  report_worst_slack -min >> $directory/${name}_summary.rpt
  report_design_area >> $directory/${name}_summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/${name}_electrical.rpt
}
