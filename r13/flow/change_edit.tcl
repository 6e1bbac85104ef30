# release 1.3, the metal-only change (Architecture plan, section 9; issue 18, section 2):
# the scripted edit of the base's ECO-stage database. It reconnects the pins of spare
# cells and of the cells that the change meets, as the change's table says (written by
# r13/change/map_change.py: term, instance, pin, the pin's net in the base, its net after
# the edit), and so moves REV bit 0 from its tie-low to its tie-high. No cell is added,
# removed, moved or resized, and no wire is drawn or removed: the routing step
# (r13/flow/route_change.tcl) routes the nets that this stage lists as touched.
#
#   KIT          the base's flow folder (asap7_r13, ihp_r13), whose setup the library reads
#   PREVIOUS     the base's ECO-stage database (build/<kit>_r13/eco/dsp_core.odb)
#   CHANGE_MAP   the change's table (TSV)
#   RESULTS      the edited database, DEF and netlist (dsp_core.odb, .def, .v) and
#                touched_nets.txt
#   REPORTS      change_report.txt (cells added, removed, moved, resized; touched nets)
#   TIMING_SDC   optional: the constraints, for a timing report of the new paths on
#                wires estimated from the placement (an indication; the routed change is
#                timed by sign-off)
#
# The stage fails, writing nothing, where a pin of the table is not on the net the table
# gives for the base (the table was made for another database), where a net that it
# names is missing, where a cell would change, or where a touched net ends with no
# driver, several drivers or no load.
source flow/lib/load.tcl

# --------------------------------------------------------------------------------------
# reading

# the table's rows, each {term instance pin base_net net}; '#' lines are comments
proc read_change_map {file} {
  set channel [open $file r]
  set rows {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 8} {
      close $channel
      error "change_edit: $file line $number has [llength $fields] fields, not 8"
    }
    lassign $fields term rtl instance pin base_net net distance master
    lappend rows [list $term $instance $pin $base_net $net $master]
  }
  close $channel
  if {[llength $rows] == 0} {
    error "change_edit: $file holds no row"
  }
  return $rows
}

# the database's names escape the brackets of a bus bit (u_cfg_core.read_data\[3\]...);
# the table writes them as the netlist does
proc database_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [database_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "change_edit: no instance $name in the database"
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [database_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return "NULL"
}

# --------------------------------------------------------------------------------------
# records of the database before and after the edit

# cell, place, orientation and status of every instance
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}

# the pins of every signal net, sorted, as {instance pin} and {PIN port}
proc net_pin_sets {} {
  set sets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PIN [$bterm getName]]
    }
    dict set sets [$net getName] [lsort $pins]
  }
  return $sets
}

# whether a net has routed wiring in the database
proc has_wire {net} {
  set wire [$net getWire]
  return [expr {$wire ne "NULL" && $wire ne ""}]
}

# --------------------------------------------------------------------------------------
# the edit

# one row: the pin must sit on base_net ('-': on no net); it then joins net, made here
# where it is one of the change's own nets (prefix r13m_). Returns 1 where the pin moved
proc apply_row {row} {
  lassign $row term instance pin base_net net master
  set inst [find_instance $instance]
  if {[[$inst getMaster] getName] ne $master} {
    error "change_edit: $instance is [[$inst getMaster] getName], the table says $master"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change_edit: $instance has no pin $pin"
  }
  set now [$iterm getNet]
  set now_name [expr {$now eq "NULL" ? "-" : [$now getName]}]
  if {$now_name ne $base_net && $now_name ne [database_name $base_net]} {
    error "change_edit: $instance $pin is on $now_name, the table's base has it on $base_net"
  }
  if {$base_net eq $net} {
    return 0
  }
  set target [find_net $net]
  if {$target eq "NULL"} {
    if {![string match "r13m_*" $net]} {
      error "change_edit: no net $net in the database for $instance $pin"
    }
    set target [odb::dbNet_create [ord::get_db_block] $net]
    $target setSigType SIGNAL
  }
  # the spare gates are dont_touch, which the database's connect refuses (ODB-0370):
  # the flag is lifted for the edit of the pin and set again
  set instance_flag [$inst isDoNotTouch]
  set nets_flagged {}
  foreach other [list $now $target] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend nets_flagged $other
    }
  }
  $inst setDoNotTouch 0
  if {$now ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $target
  $inst setDoNotTouch $instance_flag
  foreach other $nets_flagged {
    $other setDoNotTouch 1
  }
  return 1
}

# a touched net after the edit: one driver (a cell output or an input port), and a load
# (a cell input or an output port) unless the table leaves it driving nothing: the
# tie-low of REV bit 0 (as its tie-high before), or a spare tie whose every load the
# change took
proc check_touched_net {name allow_no_load} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    return "net $name is gone"
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
      if {[string match "spare_*_tie*" [[$iterm getInst] getName]]} {
        set allow_no_load 1
      }
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    return "net $name has $drivers drivers"
  }
  if {$loads == 0 && !$allow_no_load} {
    return "net $name has no load"
  }
  return ""
}

# --------------------------------------------------------------------------------------

set rows [read_change_map [flow_setting CHANGE_MAP]]
read_kit_views
read_db [flow_setting PREVIOUS]
puts "change_edit: [llength $rows] rows of [flow_setting CHANGE_MAP] on [flow_setting PREVIOUS]"

set states_before [instance_states]
set pins_before [net_pin_sets]

set moved 0
foreach row $rows {
  incr moved [apply_row $row]
}
puts "change_edit: $moved pins moved"

set states_after [instance_states]
set pins_after [net_pin_sets]

# cells: added, removed, moved (place or orientation), resized (master), status changed
set added {}
set removed {}
set relocated {}
set resized {}
set restatused {}
dict for {name state} $states_before {
  if {![dict exists $states_after $name]} {
    lappend removed $name
    continue
  }
  lassign $state master location orient status
  lassign [dict get $states_after $name] master_now location_now orient_now status_now
  if {$master ne $master_now} {
    lappend resized $name
  }
  if {$location ne $location_now || $orient ne $orient_now} {
    lappend relocated $name
  }
  if {$status ne $status_now} {
    lappend restatused $name
  }
}
dict for {name state} $states_after {
  if {![dict exists $states_before $name]} {
    lappend added $name
  }
}

# touched nets: new, or with pins that changed; and nets the edit left with no pin
set touched {}
set new_nets {}
set emptied {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name]} {
    lappend touched $name
    lappend new_nets $name
  } elseif {[dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    lappend emptied $name
  }
}

# the nets of the REV tie-low's output after the edit may drive nothing; every other
# touched net needs a load
set open_nets {}
foreach row $rows {
  lassign $row term instance pin base_net net master
  if {[string match "*u_rev_*.u_tie_lo" $instance]} {
    lappend open_nets $net
  }
}
set faults {}
foreach name $touched {
  set fault [check_touched_net $name [expr {[lsearch -exact $open_nets $name] >= 0}]]
  if {$fault ne ""} {
    lappend faults $fault
  }
}
foreach list_name {added removed relocated resized restatused} label {added removed moved resized "changed status"} {
  set names [set $list_name]
  if {[llength $names] > 0} {
    lappend faults "[llength $names] cells $label: [lrange $names 0 4]"
  }
}
if {[llength $emptied] > 0} {
  lappend faults "nets gone: [lrange $emptied 0 4]"
}

# the report is written whatever the outcome, so that a failure can be read
set report [open $reports/change_report.txt w]
puts $report "# written by r13/flow/change_edit.tcl from [flow_setting PREVIOUS] and [flow_setting CHANGE_MAP]"
puts $report "table_rows [llength $rows]"
puts $report "pins_moved $moved"
puts $report "cells_before [dict size $states_before]"
puts $report "cells_after [dict size $states_after]"
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
puts $report "cells_moved [llength $relocated]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_status_changed [llength $restatused]"
puts $report "nets_touched [llength $touched]"
puts $report "nets_new [llength $new_nets]"
puts $report "nets_touched_of_the_base [expr {[llength $touched] - [llength $new_nets]}]"
set wired 0
foreach name [lsort $touched] {
  set net [find_net $name]
  set kind [expr {[lsearch -exact $new_nets $name] >= 0 ? "new" : "base"}]
  set wire [expr {[has_wire $net] ? "wired" : "unwired"}]
  if {$wire eq "wired"} {
    incr wired
  }
  set before [expr {[dict exists $pins_before $name] ? [llength [dict get $pins_before $name]] : 0}]
  set after [llength [dict get $pins_after $name]]
  puts $report "touched $name $kind $wire pins $before $after"
}
puts $report "nets_touched_with_base_wiring $wired"
foreach fault $faults {
  puts $report "fault $fault"
}
close $report

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "change_edit: $fault"
  }
  error "change_edit: [llength $faults] faults; see $reports/change_report.txt"
}
puts "change_edit: cells added 0, removed 0, moved 0, resized 0; [llength $touched] nets touched,\
  [llength $new_nets] of them new"

# the edited database, its DEF and netlist, and the touched nets as the DEF names them
save_stage $results
set channel [open $results/touched_nets.txt w]
foreach name [lsort $touched] {
  puts $channel $name
}
close $channel

# an indication of the new paths' timing on wires estimated from the placement, where
# constraints are given: the change's data pins, setup at the slow corner and hold at
# the fast one, in the functional mode
if {[info exists ::env(TIMING_SDC)] && $::env(TIMING_SDC) ne ""} {
  read_timing_setup $::env(TIMING_SDC) 1
  estimate_parasitics -placement
  set_case_analysis 0 [get_ports $kit(scan_enable_port)]
  sta::redirect_file_begin $reports/change_timing.txt
  puts "# the change's data pins on wires estimated from the placement (estimate_parasitics\
    -placement), functional mode; an indication only"
  foreach row $rows {
    lassign $row term instance pin base_net net master
    if {$pin ne $kit(flop_data_pin) || $base_net eq $net} {
      continue
    }
    set full "[database_name $instance]/$pin"
    report_checks -to [get_pins $full] -path_delay max -corner slow -fields {cap slew fanout} -digits 3
    report_checks -to [get_pins $full] -path_delay min -corner fast -fields {cap slew fanout} -digits 3
  }
  sta::redirect_file_end
  puts "change_edit: timing indication in $reports/change_timing.txt"
}
