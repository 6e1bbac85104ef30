# release 1.4: the power recovery stage of the low-power base dsp_core_ihp_lp
# (Architecture plan, section 10, means for the busy cycles: downsizing and buffer
# removal on the slack above the kept margins; design review, DR-20). It runs after the
# ECO stage (flow/stages/eco.tcl), on the routed layout whose timing the flow reads on
# wires extracted as sign-off extracts them, and only with RECOVER=1 (r14/layout.mk);
# its knobs are in flow/ihp_lp/setup.tcl. The slack it gives away is slack above the
# floors: setup at the slow corner and hold at the fast corner, in the flow's timing.
# Where the ECO stage's layout already lies under a floor, that slack is the floor, so
# that the stage never makes a path worse than it found it.
#   1. the layout's timing on extracted wires, and the flow's own power estimate;
#   2. fill out, incremental global route started;
#   3. repair_timing -recover_power with the setup floor as its margin (the tool acts
#      only where the worst setup slack lies at or above the margin);
#   4. each cell with a smaller size of the same function in the kit, whose pins' worst
#      setup slack lies above the setup floor by the downsizing guard, takes the next
#      smaller size (clock tree, clock gates, port buffers, ties, spares and dont_touch
#      cells aside); then, on each path that fell under the floor, the downsized cells
#      take their size back, in up to five rounds;
#   5. where the knob asks for it, repair buffers (the repairs' rebuffer* cells) taken
#      out, most slack first, up to the knob's limit: each one whose output's and whose
#      driver's output's worst setup slack lie above the setup floor by the buffer guard,
#      whose hold slack lies above the hold floor by the hold guard, whose driver is a
#      cell and whose driver's net would drive at most 7 loads after it; no two in one
#      chain;
#   6. limits repaired, setup and hold mended back to the floors;
#   7. new and resized cells legalised, the nets whose pins changed routed again, fill
#      (r14/flow/eco_round.tcl); the timing read on the newly extracted wires;
#   8. where a floor is missed there, up to three repair rounds on the extracted wires, as the
#      ECO stage's, routed and extracted again;
#   9. the stage fails, and leaves no database, where setup at the slow corner or hold
#      at the fast corner then lies under its floor.
# The record recover.txt gives cells, buffers, area, slack and the flow's power estimate
# before and after. The flow's power is an estimate at the tool's default activity, not
# sign-off's figure on the workload run, which alone judges the level.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lib load.tcl]
source $flow_root/lib/extraction.tcl
source [file join [file dirname [file normalize [info script]]] eco_round.tcl]

if {$recover_enabled != 1} {
  error "recover: the power recovery stage runs with RECOVER=1 only (LP_RECOVER is '$recover_enabled')"
}

# guards in ns above the floors: a downsized cell's output must have this much setup
# slack over the floor before its swap (a size step adds well under it on this kit); a
# removed buffer's output this much, since the removal adds the buffer's loads to its
# driver, which the extracted wires of the merged net show only after routing; and a
# removed buffer's hold slack this much over the hold floor, since the path loses the
# buffer's delay
set recover_down_guard 0.5
set recover_buffer_guard 1.0
set recover_hold_guard 0.15
# the most loads that a removed buffer's driver may drive after the removal, one under
# the Liberty fanout limit of 8
set recover_fanout_limit 7

# cells that the recovery leaves as they are, by name: the clock tree, port and scan
# buffers, hold pads at the ports, spares, the revision ties, and the pass-through's
# flops (the fixed share; a downsized stage-1 flop or a removed buffer behind one took a
# stage-1 flop's output over its 300 fF limit in the sign-off run of build/ihp_lp_rst)
set recover_kept_names {clkbuf_* clkload* port_buffer_* scan_out_buffer_* spare_* u_cfg_core.u_rev_* u_pass.*}

proc recover_kept {inst} {
  global recover_kept_names kit
  if {![is_core_cell $inst] || [$inst isDoNotTouch] || [$inst isFixed]} {
    return 1
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $recover_kept_names {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $kit(clock_gate_masters) $master] >= 0} {
    return 1
  }
  # a cell on a clock net (the tree's buffers and inverters) stays
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# the next smaller size of the same function (sg13g2_<function>_<drive>) in the kit,
# usable and with the same pins, or "" where there is none
proc smaller_master {master} {
  global kit
  set name [$master getName]
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $name -> base drive]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp {^(sg13g2_.+)_([0-9]+)$} $other_name -> other_base other_drive]} {
        continue
      }
      if {$other_base ne $base || $other_drive >= $drive || $other_drive <= $best_drive} {
        continue
      }
      if {[lsearch -exact $kit(dont_use) $other_name] >= 0} {
        continue
      }
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set best $other_name
      set best_drive $other_drive
    }
  }
  return $best
}

# the worst setup and hold slack of the paths through a cell's signal pins (its outputs
# alone, or all of them), as {setup hold}, or {} where no timed path passes them
proc pin_slacks {inst {outputs_only 1}} {
  set setup ""
  set hold ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} {
      continue
    }
    if {$outputs_only && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {![string is double -strict $s] || ![string is double -strict $h] || abs($s) > 1e20 || abs($h) > 1e20} {
      continue
    }
    if {$setup eq "" || $s < $setup} {
      set setup $s
    }
    if {$hold eq "" || $h < $hold} {
      set hold $h
    }
  }
  if {$setup eq ""} {
    return {}
  }
  return [list $setup $hold]
}

# the repair buffers of the design: cells of a buffer master named by the repairs
proc repair_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] && [string match {rebuffer*} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# loads of a net: cell inputs and output ports
proc net_load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr loads
    }
  }
  return $loads
}

# the cell that drives a net, or "" for a port or none
proc net_driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# cells, repair buffers and cell area of the design, and the flow's power estimate, as
# lines of the record
proc recover_figures {label} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_core_cell $inst]} {
      incr cells
    }
  }
  set lines {}
  lappend lines "$label cells $cells"
  lappend lines "$label repair_buffers [llength [repair_buffers]]"
  lappend lines [format "%s cell_area_um2 %.1f" $label [logic_cell_area]]
  lappend lines [format "%s setup_slack_slow_ns %.4f" $label [worst_setup_slack slow]]
  lappend lines [format "%s hold_slack_fast_ns %.4f" $label [worst_hold_slack fast]]
  with_output_to_variable text {report_power -corner slow}
  if {[regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    lappend lines [format "%s flow_power_estimate_slow_mw %.3f" $label [expr {$total * 1000.0}]]
  } else {
    error "recover: no total in the flow's power report"
  }
  return $lines
}

# setup and hold mended to the floors, then the ports' buffers again
proc mend_to_floors {setup_floor hold_floor} {
  global kit
  if {[worst_setup_slack slow] < $setup_floor} {
    repair_timing -setup -setup_margin $setup_floor
  }
  if {[worst_hold_slack fast] < $hold_floor} {
    repair_timing -hold -hold_margin $hold_floor
  }
  buffer_bare_ports $kit(scan_out_buffer)
}

# ---- the layout as the ECO stage left it -------------------------------------------------
read_kit_views
set lef_cut_resistances [cut_resistances]
read_db [flow_setting PREVIOUS]
read_timing_setup [flow_setting SDC] 1
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)

# timing of the routed layout on its extracted wires, extracted as sign-off extracts
restore_cut_resistances $lef_cut_resistances
read_extracted_wires $results/before.spef [dict get $extraction_capacitance_scale $kit_name]
file mkdir $reports/before
report_stage_timing $reports/before $loops
set record [recover_figures before]

# the floors: the knobs', or the layout's own slack where that lies under them
set setup_before [worst_setup_slack slow]
set hold_before [worst_hold_slack fast]
set setup_floor [expr {min($recover_setup_floor, $setup_before)}]
set hold_floor [expr {min($recover_hold_floor, $hold_before)}]
lappend record [format "floors setup_ns %.4f hold_ns %.4f" $setup_floor $hold_floor]

# fill out, so that resized cells have sites; the routes of what changes are redone
remove_fillers
global_route -start_incremental
set pins_before [net_pins]
set places_before [cell_places]

# ---- 3. the tool's recovery ------------------------------------------------------------------
repair_timing -recover_power $recover_percent -setup_margin $setup_floor
lappend record [format "after_tool_recovery setup_slack_slow_ns %.4f" [worst_setup_slack slow]]

# ---- 4. downsizing on the slack above the floor ---------------------------------------------
set downsized_cells [dict create]
set downsize_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[recover_kept $inst]} {
    continue
  }
  set smaller [smaller_master [$inst getMaster]]
  if {$smaller eq ""} {
    continue
  }
  set slacks [pin_slacks $inst 0]
  if {$slacks eq "" || [lindex $slacks 0] < $recover_setup_floor + $recover_down_guard} {
    continue
  }
  set from [[$inst getMaster] getName]
  if {[replace_cell [$inst getName] $smaller] != 1} {
    error "recover: [$inst getName] could not take $smaller"
  }
  dict set downsized_cells [$inst getName] $from
}
lappend record "cells_downsized [dict size $downsized_cells]"
lappend record [format "after_downsizing setup_slack_slow_ns %.4f" [worst_setup_slack slow]]

# the downsized cells on each path under the setup floor take their size back
set taken_back 0
for {set round 1} {$round <= 5} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_floor \
    -group_path_count 10000 -endpoint_path_count 1]
  set back 0
  foreach path $paths {
    foreach point [get_property $path points] {
      # a port's point has no cell
      if {[catch {get_full_name [get_property [get_property $point pin] instance]} name]} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || $inst eq ""} {
        set inst [[ord::get_db_block] findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
      }
      if {$inst eq "NULL" || $inst eq "" || ![dict exists $downsized_cells [$inst getName]]} {
        continue
      }
      replace_cell [$inst getName] [dict get $downsized_cells [$inst getName]]
      dict unset downsized_cells [$inst getName]
      incr back
    }
  }
  incr taken_back $back
  if {$back == 0} {
    break
  }
}
lappend record "cells_taken_back $taken_back"
dict for {name from} $downsized_cells {
  set inst [[ord::get_db_block] findInst $name]
  dict incr downsize_masters "$from->[[$inst getMaster] getName]"
}
lappend record "cells_downsized_kept [dict size $downsized_cells]"
dict for {swap count} $downsize_masters {
  lappend record "downsized $swap $count"
}
lappend record [format "after_taking_back setup_slack_slow_ns %.4f" [worst_setup_slack slow]]

# ---- 5. repair buffers out ------------------------------------------------------------------
set removed {}
if {$recover_remove_buffers} {
  set candidates {}
  foreach inst [repair_buffers] {
    if {[recover_kept $inst]} {
      continue
    }
    set slacks [pin_slacks $inst]
    if {$slacks eq ""} {
      continue
    }
    lassign $slacks setup hold
    if {$setup < $recover_setup_floor + $recover_buffer_guard || $hold < $hold_floor + $recover_hold_guard} {
      continue
    }
    # the driver's other loads see the buffer's loads too: its output keeps the guard
    set driver [net_driver_cell [[$inst findITerm $kit(buffer_input_pin)] getNet]]
    if {$driver eq ""} {
      continue
    }
    # the pass-through's nets stay as they are: they are the fixed share that no measure
    # touches (Architecture plan, section 10), and their long wires to the east edge took
    # a stage-1 flop over its 300 fF capacitance limit once their buffer was removed
    # (sign-off run of build/ihp_lp_rst, release 1.4 run record)
    if {[string match {u_pass.*} [string map {\\ {}} [$driver getName]]]} {
      continue
    }
    set driver_slacks [pin_slacks $driver]
    if {$driver_slacks eq "" || [lindex $driver_slacks 0] < $recover_setup_floor + $recover_buffer_guard} {
      continue
    }
    lappend candidates [list $inst $setup]
  }
  set touched_nets [dict create]
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    if {[llength $removed] >= $recover_buffer_limit} {
      break
    }
    set inst [lindex $entry 0]
    set in_net [[$inst findITerm $kit(buffer_input_pin)] getNet]
    set out_net [[$inst findITerm $kit(buffer_output_pin)] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
      continue
    }
    # no two in one chain: the nets of a removed buffer are not touched again
    if {[dict exists $touched_nets [$in_net getName]] || [dict exists $touched_nets [$out_net getName]]} {
      continue
    }
    # the driver is a cell, not a port, and its net keeps within the fanout bound
    set driver [net_driver_cell $in_net]
    if {$driver eq "" || [llength [$in_net getBTerms]] > 0 || [llength [$out_net getBTerms]] > 0} {
      continue
    }
    if {[net_load_count $in_net] - 1 + [net_load_count $out_net] > $recover_fanout_limit} {
      continue
    }
    dict set touched_nets [$in_net getName] 1
    dict set touched_nets [$out_net getName] 1
    lappend removed [$inst getName]
  }
  lappend record "buffer_candidates [llength $candidates]"
  if {[llength $removed] > 0} {
    # remove_buffers with no argument strips every buffer: the list is never empty here
    remove_buffers [get_cells $removed]
  }
}
lappend record "buffers_removed [llength $removed]"

# ---- 6. limits and floors --------------------------------------------------------------------
repair_design
mend_to_floors $setup_floor $hold_floor
lappend record [format "after_mending setup_slack_slow_ns %.4f hold_slack_fast_ns %.4f" \
  [worst_setup_slack slow] [worst_hold_slack fast]]

# ---- 7. the ECO round, the extracted wires ---------------------------------------------------
set routed [eco_route_changes $pins_before $places_before $reports]
lappend record "nets_rewired $routed"
save_stage $results
read_extracted_wires $results/dsp_core.spef [dict get $extraction_capacitance_scale $kit_name]
set setup_after [worst_setup_slack slow]
set hold_after [worst_hold_slack fast]
lappend record [format "extracted setup_slack_slow_ns %.4f hold_slack_fast_ns %.4f" $setup_after $hold_after]

# ---- 8. more rounds where a floor is missed on the extracted wires --------------------------
# Each round repairs on the extracted wires of the last, routes what it changed and
# extracts again; the routed wires of the repaired nets then differ a little from the
# ones repaired on, so a round closes most of the gap but not always all of it (release
# 1.6's first IHP layout: 0.2350 to 0.2482 ns in one round, floor 0.2508). At most three
# rounds; the stage still fails below if a floor is missed after them
set recover_rounds_max 3
for {set round 2} {$round <= $recover_rounds_max + 1} {incr round} {
  if {$setup_after >= $setup_floor && $hold_after >= $hold_floor} {
    break
  }
  remove_fillers
  global_route -start_incremental
  set pins_before [net_pins]
  set places_before [cell_places]
  mend_to_floors $setup_floor $hold_floor
  set routed [eco_route_changes $pins_before $places_before $reports]
  save_stage $results
  read_extracted_wires $results/dsp_core.spef [dict get $extraction_capacitance_scale $kit_name]
  set setup_after [worst_setup_slack slow]
  set hold_after [worst_hold_slack fast]
  lappend record [format "round_%d nets_rewired %d setup_slack_slow_ns %.4f hold_slack_fast_ns %.4f" \
    $round $routed $setup_after $hold_after]
}

# ---- 9. the record and the floors -------------------------------------------------------------
report_port_buffers $reports/port_buffers.txt
report_stage_timing $reports $loops
set record [concat $record [recover_figures after]]
set setup_after [worst_setup_slack slow]
set hold_after [worst_hold_slack fast]

set handle [open $reports/recover.txt w]
puts $handle "# power recovery stage (r14/flow/recover.tcl): percent $recover_percent, setup floor\
  $recover_setup_floor ns, hold floor $recover_hold_floor ns (each lowered to the layout's own\
  slack where that lay under it), buffer removal $recover_remove_buffers (limit\
  $recover_buffer_limit); guards: downsizing $recover_down_guard ns, buffers $recover_buffer_guard ns,\
  hold $recover_hold_guard ns; power is the flow's estimate at the tool's default activity, not\
  sign-off's"
foreach line $record {
  puts $handle $line
}
close $handle

# the floors on extracted wires: a miss leaves no database, so that make runs the stage again
if {$setup_after < $setup_floor || $hold_after < $hold_floor} {
  file delete $results/dsp_core.odb
  error [format "recover: setup %.4f ns (floor %.4f) or hold %.4f ns (floor %.4f) under its floor after the rounds" \
    $setup_after $setup_floor $hold_after $hold_floor]
}
