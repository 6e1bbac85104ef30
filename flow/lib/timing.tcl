# slack of the worst path between two groups of registers, late at the slow corner
proc loop_slack {from_pattern to_pattern} {
  set from [get_cells $from_pattern]
  set to [get_cells $to_pattern]
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "timing: no registers fit $from_pattern or $to_pattern"
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    error "timing: no path from $from_pattern to $to_pattern"
  }
  return [get_property [lindex $paths 0] slack]
}

proc worst_hold_slack {} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

proc worst_setup_slack {} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

# the stage's timing in the functional mode: the flow's constraints leave the scan enable
# free so that repairs see the shift paths, and the report holds it low as the func mode does
proc report_stage_timing {folder loops} {
  global kit
  set flow_slack [worst_setup_slack]
  set_case_analysis 0 [get_ports $kit(scan_enable_port)]

  # ten worst across all clocks
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  sta::redirect_file_begin $folder/worst_paths.txt
  foreach path [lrange $paths 0 9] {
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -path_delay max -corner slow -fields {cap slew fanout} -digits 3
  }
  sta::redirect_file_end

  sta::redirect_file_begin $folder/loops.txt
  foreach {name from to} $loops {
    puts "loop $name"
    report_checks -from [get_cells $from] -to [get_cells $to] -path_delay max -corner slow -format full_clock_expanded -digits 3
  }
  sta::redirect_file_end

  set summary [open $folder/timing.txt w]
  puts $summary "time_unit [sta::unit_scale_suffix time]"
  puts $summary "worst_setup_slack [worst_setup_slack]"
  puts $summary "worst_setup_slack_scan_enable_free $flow_slack"
  puts $summary "total_negative_slack [total_negative_slack -max]"
  puts $summary "worst_hold_slack_fast [worst_hold_slack]"
  foreach {name from to} $loops {
    puts $summary "loop_slack $name [loop_slack $from $to]"
  }
  foreach clock [all_clocks] {
    puts $summary "clock [get_name $clock] period [get_property $clock period]"
  }
  close $summary
  unset_case_analysis [get_ports $kit(scan_enable_port)]
}
