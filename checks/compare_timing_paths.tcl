# Path reports for checks/compare_timing.py, from either timer: laypnr in a flow
# session, or openroad in a session set up as sign-off's (libraries, database, SDC of
# the mode, propagated clocks, SPEF). Source this file, then call
#
#   write_compare_paths FILE COUNT ?ENDPOINTS_IN? ?ENDPOINTS_OUT? ?CORNER?
#
# It reports the worst setup path to each of the session's COUNT worst endpoints and to
# each endpoint pin named in the file ENDPOINTS_IN (one a line; may be ""), with the
# cap, slew and fanout fields, into FILE, and lists its own COUNT worst endpoints in
# ENDPOINTS_OUT (may be ""). CORNER names the corner in a session of several.

proc compare_paths_pin {name} {
  # pins by their exact name: brackets are no pattern here
  set pins [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  if {[llength $pins] != 1} {
    error "compare paths: no single pin $name"
  }
  return $pins
}

proc write_compare_paths {file count {endpoints_in ""} {endpoints_out ""} {corner ""}} {
  set corner_args {}
  if {$corner ne ""} {
    set corner_args [list -corner $corner]
  }
  set paths [find_timing_paths -path_delay max {*}$corner_args -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set names {}
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  if {$endpoints_out ne ""} {
    set channel [open $endpoints_out w]
    puts $channel [join $names \n]
    close $channel
  }
  if {$endpoints_in ne ""} {
    set channel [open $endpoints_in r]
    foreach name [split [read $channel] \n] {
      set name [string trim $name]
      if {$name ne "" && $name ni $names} {
        lappend names $name
      }
    }
    close $channel
  }
  sta::redirect_file_begin $file
  foreach name $names {
    report_checks -to [compare_paths_pin $name] -path_delay max {*}$corner_args -fields {cap slew fanout} -digits 4
  }
  sta::redirect_file_end
  puts "compare paths: [llength $names] endpoints in $file"
}
