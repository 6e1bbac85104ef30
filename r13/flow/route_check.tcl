# Release 1.3, metal-only change: reads a DEF back and checks its wiring with the
# router's own checks: design rules over the whole layout (drt::check_drc), antennas
# (check_antennas) and wiring by metal alone (check_wiring: opens, dead ends, rings).
# Run on the base and on the spliced result: with BASE_CHECK given, the result may not
# count more of any kind than the base, and no violation may name a routed net.
#
# Run through LAYOUT_RUN with:
#   KIT, DEF, REPORTS
#   NETS        optional: route_change.tcl's routed_nets.txt, whose nets are checked
#               one by one for antennas and named in the design rule report
#   BASE_CHECK  optional: the base's check_report.txt, to compare with
source flow/lib/load.tcl

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
  read_lef $lef
}
read_def [flow_setting DEF]
set block [ord::get_db_block]

proc count_in {file pattern} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return [regexp -all -- $pattern $text]
}

# the routed nets, if given
set routed {}
set nets_file [flow_setting NETS " "]
if {[string trim $nets_file] ne ""} {
  set channel [open $nets_file r]
  foreach line [split [read $channel] "\n"] {
    # words read as text: a list read would drop the escapes of DEF names (\[)
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "net"} {
      lappend routed [lindex $words 1]
    }
  }
  close $channel
}

# design rules over the whole layout
drt::check_drc -output_file $reports/check_drc.rpt
set drc [count_in $reports/check_drc.rpt {violation type:}]
# violations whose sources name a routed net ("srcs: net:NAME ...")
set routed_plain [lmap name $routed {string map {\\ {}} $name}]
set drc_routed 0
set channel [open $reports/check_drc.rpt r]
foreach line [split [read $channel] "\n"] {
  if {![string match "*srcs:*" $line]} {
    continue
  }
  foreach word [split [string trim $line]] {
    # names are compared without DEF's escapes, which reports may leave out
    if {[string range $word 0 3] eq "net:" && [string map {\\ {}} [string range $word 4 end]] in $routed_plain} {
      incr drc_routed
      break
    }
  }
}
close $channel

# antennas of the whole layout, and of each routed net
set antenna [check_antennas -report_file $reports/check_antenna.rpt]
set antenna_routed 0
# a net that the change makes (a new gate output) is not in the base: the base's own
# check (no BASE_CHECK given) passes it over and counts it; the result must hold every one
set absent 0
foreach name $routed {
  if {[$block findNet $name] eq "NULL"} {
    if {[info exists ::env(BASE_CHECK)] && $::env(BASE_CHECK) ne ""} {
      error "route_check: routed net $name is not in [flow_setting DEF]"
    }
    incr absent
    continue
  }
  if {[ant::check_net_violation $name]} {
    incr antenna_routed
    puts "route_check: antenna violation on routed net $name"
  }
}

# wiring by metal alone
set wiring [check_wiring -verbose]

set report [open $reports/check_report.txt w]
puts $report "# route_check.tcl: [flow_setting DEF]"
puts $report "drc_violations $drc"
puts $report "drc_violations_on_routed_nets $drc_routed"
puts $report "antenna_violations $antenna"
puts $report "antenna_routed_nets $antenna_routed"
puts $report "wiring_faults $wiring"
puts $report "routed_nets_absent $absent"
close $report
puts "route_check: $drc design rule violations ($drc_routed on routed nets), $antenna antenna violations ($antenna_routed routed nets), $wiring wiring faults"

# against the base
set faults {}
if {$drc_routed > 0} {
  lappend faults "$drc_routed design rule violations name a routed net"
}
if {$antenna_routed > 0} {
  lappend faults "$antenna_routed routed nets break the antenna rule"
}
set base_file [flow_setting BASE_CHECK " "]
if {[string trim $base_file] ne ""} {
  set channel [open $base_file r]
  set base [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2 && [string index $line 0] ne "#"} {
      dict set base [lindex $line 0] [lindex $line 1]
    }
  }
  close $channel
  foreach {key value} [list drc_violations $drc antenna_violations $antenna wiring_faults $wiring] {
    if {![dict exists $base $key]} {
      error "route_check: $base_file has no $key"
    }
    if {$value > [dict get $base $key]} {
      lappend faults "$key $value against the base's [dict get $base $key]"
    }
  }
}
foreach fault $faults {
  puts "route_check: FAIL: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
puts "route_check: pass"
