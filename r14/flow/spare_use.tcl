# release 1.4: the dry run of a metal-only change that brings one spare flop of
# dsp_core_ihp_lp into use through its island's clock gate (Architecture plan, section
# 10: the gate is taken only with such a dry run), modelled on release 1.3's edit
# (r13/flow/change_edit.tcl). On the ECO stage's routed database it
#   1. moves the island clock gate's GATE from the net that holds it closed in function
#      (the core reset rst in the level's plan, flow/ihp_lp/spares.plan; the tie-low of
#      its pair in the trial plan spares_gated.plan) to the pair's tie-high, which opens
#      the gate in function;
#   2. moves the chosen spare flop's D from its spare tie to a net of the design: the
#      output of the register nearest the island whose net drives at most 6 loads, so
#      that the added load keeps the fanout limit of 8 (or the net given as PROBE_NET);
#   3. checks that no cell was added, removed, moved or resized, and that each touched
#      net keeps one driver;
#   4. routes the touched nets again in an ECO round (r14/flow/eco_round.tcl): their
#      wires are taken out and the router draws them anew. This is no masks-held route:
#      the router may move neighbours (design review, DR-13); release 1.3's route under
#      held masks (r13/flow/route_change.tcl, r13/route.mk) takes the touched-net list
#      written here;
#   5. times the used flop on the newly extracted wires in the functional mode (scan_en
#      held at 0): its clock through the gate, setup at the slow corner and hold at the
#      fast one on its D.
#
#   KIT          ihp_lp
#   PREVIOUS     the level's ECO-stage database
#   SDC          the level's constraints
#   PROBE_ISLAND island name (c<col>r<row>); default the island nearest the core's middle
#   PROBE_FLOP   flop0 or flop1 (default flop0)
#   PROBE_NET    optional: the net that the flop's D takes
#   RESULTS      the edited, routed database, DEF and netlist, touched_nets.txt,
#                spare_use.txt (the record)
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lib load.tcl]
source $flow_root/lib/extraction.tcl
source [file join [file dirname [file normalize [info script]]] eco_round.tcl]

proc find_or_fail {kind name} {
  set block [ord::get_db_block]
  if {$kind eq "inst"} {
    set found [$block findInst $name]
  } else {
    set found [$block findNet $name]
  }
  if {$found eq "NULL" || $found eq ""} {
    error "spare_use: no $kind $name"
  }
  return $found
}

# one pin moved from the net it must sit on to another; dont_touch flags of the cell and
# both nets are lifted for the move (the database refuses it, ODB-0370) and set again
proc move_pin {inst pin from_net to_net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "spare_use: [$inst getName] has no pin $pin"
  }
  set now [$iterm getNet]
  if {$now eq "NULL" || [$now getName] ne [$from_net getName]} {
    error "spare_use: [$inst getName] $pin is not on [$from_net getName]"
  }
  set instance_flag [$inst isDoNotTouch]
  set flagged {}
  foreach net [list $from_net $to_net] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend flagged $net
    }
  }
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $to_net
  $inst setDoNotTouch $instance_flag
  foreach net $flagged {
    $net setDoNotTouch 1
  }
  return "[$inst getName] $pin: [$from_net getName] -> [$to_net getName]"
}

# the island nearest the middle of the core, by its clock gate's place
proc middle_island {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set mx [expr {([$core xMin] + [$core xMax]) / 2}]
  set my [expr {([$core yMin] + [$core yMax]) / 2}]
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+r\d+)_clockgate0$} [$inst getName] -> island]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $island]
    }
  }
  if {$best eq ""} {
    error "spare_use: the design has no island clock gate"
  }
  return [lindex $best 1]
}

# the output net of the register nearest a cell, not a spare, whose net has at most
# max_loads loads
proc nearest_register_net {cell max_loads} {
  global kit
  lassign [$cell getLocation] cx cy
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
      continue
    }
    if {[lsearch -exact $kit(scan_masters) [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach pin $kit(flop_output_pins) {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads > $max_loads || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq ""} {
    error "spare_use: no register output net with at most $max_loads loads"
  }
  return [lindex $best 1]
}

# master, place, orientation and status of every instance
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}

# drivers of a net: cell outputs and input ports
proc net_drivers {net} {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  return $drivers
}

# ---- the edit --------------------------------------------------------------------------
read_kit_views
set lef_cut_resistances [cut_resistances]
read_db [flow_setting PREVIOUS]
read_timing_setup [flow_setting SDC] 1
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)

set island [flow_setting PROBE_ISLAND [middle_island]]
set flop_role [flow_setting PROBE_FLOP flop0]
set gate [find_or_fail inst "spare_${island}_clockgate0"]
set gate_low [find_or_fail inst "spare_${island}_gatelo0"]
set gate_high [find_or_fail inst "spare_${island}_gatehi0"]
set flop [find_or_fail inst "spare_${island}_${flop_role}"]
# the net that GATE is on now: rst (the level's plan) or the tie-low of the pair
set low_net [[$gate findITerm $kit(clock_gate_enable_pin)] getNet]
if {$low_net eq "NULL" || $low_net eq ""} {
  error "spare_use: [$gate getName] GATE is on no net"
}
set high_net [[$gate_high findITerm [lindex [split [lindex $kit(tie_cells) 0] /] 1]] getNet]
set data_iterm [$flop findITerm $kit(flop_data_pin)]
set tie_net [$data_iterm getNet]
if {![string match "spare_${island}_tie*_net" [$tie_net getName]]} {
  error "spare_use: [$flop getName] D is on [$tie_net getName], no spare tie of its island"
}
if {[info exists ::env(PROBE_NET)] && $::env(PROBE_NET) ne ""} {
  set data_net [find_or_fail net $::env(PROBE_NET)]
} else {
  set data_net [nearest_register_net $flop 6]
}

# whether the clock reaches the flop before the edit, in the functional mode (scan_en
# held at 0): the gate is closed by its tie-low then
set_case_analysis 0 [get_ports $kit(scan_enable_port)]
set arrival_before [clock_arrival [get_pins "[$flop getName]/$kit(flop_clock_pin)"] clk slow]
unset_case_analysis [get_ports $kit(scan_enable_port)]

# fill stays: a metal-only change adds, removes or moves no cell, fill included
set states_before [instance_states]
global_route -start_incremental
set pins_before [net_pins]
set places_before [cell_places]
set edits {}
lappend edits [move_pin $gate $kit(clock_gate_enable_pin) $low_net $high_net]
lappend edits [move_pin $flop $kit(flop_data_pin) $tie_net $data_net]
set touched [list [$low_net getName] [$high_net getName] [$tie_net getName] [$data_net getName]]

# no cell changed, and each touched net keeps one driver
set states_after [instance_states]
set changed {}
dict for {name state} $states_before {
  if {![dict exists $states_after $name] || [dict get $states_after $name] ne $state} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "spare_use: cells changed by the edit: [lrange $changed 0 9]"
}
foreach name $touched {
  set drivers [net_drivers [find_or_fail net $name]]
  if {$drivers != 1} {
    error "spare_use: touched net $name has $drivers drivers"
  }
}

# ---- the route and the timing -----------------------------------------------------------
set routed [eco_route_changes $pins_before $places_before $reports]
# the round legalises and fills again: it must have left every cell as it was
set states_routed [instance_states]
if {[dict size $states_routed] != [dict size $states_before]} {
  error "spare_use: the round changed the count of cells"
}
dict for {name state} $states_before {
  if {![dict exists $states_routed $name] || [dict get $states_routed $name] ne $state} {
    error "spare_use: the round changed cell $name"
  }
}
save_stage $results
set handle [open $results/touched_nets.txt w]
foreach name $touched {
  puts $handle $name
}
close $handle

restore_cut_resistances $lef_cut_resistances
read_extracted_wires $results/dsp_core.spef [dict get $extraction_capacitance_scale $kit_name]
set_case_analysis 0 [get_ports $kit(scan_enable_port)]
set flop_name [$flop getName]
set clock_pin [get_pins "$flop_name/$kit(flop_clock_pin)"]
set data_pin [get_pins "$flop_name/$kit(flop_data_pin)"]
set record [open $results/spare_use.txt w]
puts $record "# spare gate dry run (r14/flow/spare_use.tcl) on [flow_setting PREVIOUS]; func mode (scan_en 0)"
puts $record "island $island"
puts $record "flop $flop_name"
foreach edit $edits {
  puts $record "edit $edit"
}
puts $record "touched_nets [join $touched { }]"
puts $record "nets_rewired $routed"
puts $record "cells_changed 0"
puts $record "clock_arrival_before_edit_slow_ns [expr {$arrival_before eq {} ? {none: the clock does not reach the flop} : $arrival_before}]"
set arrival [clock_arrival $clock_pin clk slow]
puts $record "clock_arrival_slow_ns [expr {$arrival eq {} ? {none: the clock does not reach the flop} : $arrival}]"
set setup_paths [find_timing_paths -to $data_pin -path_delay max -corner slow -group_path_count 1]
set hold_paths [find_timing_paths -to $data_pin -path_delay min -corner fast -group_path_count 1]
foreach {kind paths} [list setup_slack_slow_ns $setup_paths hold_slack_fast_ns $hold_paths] {
  if {[llength $paths] == 0} {
    puts $record "$kind none: the D pin is not timed"
  } else {
    puts $record [format "%s %.4f" $kind [get_property [lindex $paths 0] slack]]
  }
}
close $record
sta::redirect_file_begin $results/spare_use_paths.txt
report_checks -to $data_pin -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -to $data_pin -path_delay min -corner fast -format full_clock_expanded -digits 3
sta::redirect_file_end
