# Vt plan of the ASAP7 speed grade (Floorplan and clocking, section 10).
#
# The grade is synthesised and repaired in low Vt (LVT) cells alone. Super-low Vt (SLVT)
# cells go in only through the passes below, on the paths that miss a setup target at
# the slow corner, and only as many cells on each path as its miss needs:
#   1. the late paths under the target, worst first, each walked from its start to its end;
#   2. on each path the cells with the longest stage delay first, until the delay that
#      their swaps are expected to save covers the path's miss (a swap saves about a fifth
#      of a cell's delay at the slow corner; the next round times what was really saved);
#   3. a cell is passed over where its output has less hold slack than the guard, since
#      a faster cell takes hold slack away, and where the other flavour has no twin;
#   4. rounds repeat on the new timing until no path misses the target, no cell is left
#      to choose, or the SLVT share reaches the flow's stop, which is under the
#      specification's cap of 25% of the cells.
# Every swap is written to the stage's report, with the round, cell, masters, and the slack
# and end point of the path that it was chosen for (the worst such path).

# flavours by the suffix of the cell name
set vt_plan(low) _ASAP7_75t_L
set vt_plan(super) _ASAP7_75t_SL

# a swap's expected saving, as a share of the cell's stage delay at the slow corner
set vt_plan(saving) 0.20

# the specification's cap on the SLVT share, and the flow's stop under it, in percent
set vt_plan(cap_pct) 25.0
set vt_plan(stop_pct) 20.0

# paths looked at in each round, and rounds at most
set vt_plan(paths) 3000
set vt_plan(rounds) 12

# cells that are not logic and are never counted or swapped
set vt_plan(physical) {TAPCELL* FILLER* DECAP*}

proc vt_is_physical {master_name} {
  global vt_plan
  foreach pattern $vt_plan(physical) {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# cells of the design that count for the share: every cell but taps, fill and decap
proc vt_counts {} {
  global vt_plan
  set total 0
  set super 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[vt_is_physical $name]} {
      continue
    }
    incr total
    if {[string match *$vt_plan(super) $name]} {
      incr super
    }
  }
  return [list $total $super]
}

proc vt_share_pct {} {
  lassign [vt_counts] total super
  if {$total == 0} {
    error "vt: no cells in the design"
  }
  return [expr {100.0 * $super / $total}]
}

# the SLVT twin of a low Vt master, or "" where there is none
proc vt_super_twin {master_name} {
  global vt_plan
  if {![string match *$vt_plan(low) $master_name]} {
    return ""
  }
  set base [string range $master_name 0 end-[string length $vt_plan(low)]]
  set twin [[ord::get_db] findMaster $base$vt_plan(super)]
  if {$twin eq "NULL" || $twin eq ""} {
    return ""
  }
  return $twin
}

# the cells of one late path with their stage delays, as {instance delay output_pin}:
# each cell output on the path, with the arrival there less the arrival at the point
# before it (the cell's arc and the wire into it)
proc vt_path_cells {path} {
  set block [ord::get_db_block]
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm ne "NULL" && $iterm ne ""} {
        lappend cells [list [$iterm getInst] [expr {$arrival - $previous}] $pin]
      }
    }
    set previous $arrival
  }
  return $cells
}

# one round: choose cells on the paths under the target and swap them; returns the
# number swapped. The report gets a line for each swap
proc vt_round {round target hold_guard report} {
  global vt_plan
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count $vt_plan(paths) \
    -endpoint_path_count 1 -slack_max $target -sort_by_slack]
  set chosen [dict create]
  set passed_hold 0
  foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set miss [expr {$target - $slack}]
    set cells [lsort -real -decreasing -index 1 [vt_path_cells $path]]
    # what the cells already chosen on this path are expected to save
    set saved 0.0
    foreach cell $cells {
      lassign $cell inst delay pin
      if {[dict exists $chosen [$inst getName]]} {
        set saved [expr {$saved + $vt_plan(saving) * $delay}]
      }
    }
    foreach cell $cells {
      if {$saved >= $miss} {
        break
      }
      lassign $cell inst delay pin
      set name [$inst getName]
      if {[dict exists $chosen $name]} {
        continue
      }
      set twin [vt_super_twin [[$inst getMaster] getName]]
      if {$twin eq ""} {
        continue
      }
      if {[get_property $pin slack_min] < $hold_guard} {
        incr passed_hold
        continue
      }
      dict set chosen $name [list $inst $twin $slack $endpoint]
      set saved [expr {$saved + $vt_plan(saving) * $delay}]
    }
  }

  # swaps, up to the flow's stop
  lassign [vt_counts] total super
  set room [expr {int(floor($vt_plan(stop_pct) / 100.0 * $total)) - $super}]
  set swapped 0
  dict for {name entry} $chosen {
    if {$swapped >= $room} {
      break
    }
    lassign $entry inst twin slack endpoint
    set from [[$inst getMaster] getName]
    $inst swapMaster $twin
    puts $report [format "swap %d %s %s %s %.2f %s" $round $name $from [$twin getName] $slack $endpoint]
    incr swapped
  }
  puts [format "vt: round %d, %d paths under %.1f ps, %d cells chosen, %d swapped, %d passed over for hold" \
    $round [llength $paths] $target [dict size $chosen] $swapped $passed_hold]
  return $swapped
}

# the passes of one stage: rounds of swaps on the given wires (-placement,
# -global_routing, or "" where extracted wires are loaded), then a summary line that
# gives why the rounds ended
proc assign_threshold_voltages {stage target hold_guard wires report_file} {
  global vt_plan
  set report [open $report_file w]
  puts $report "# Vt passes of stage $stage: target $target ps, hold guard $hold_guard ps, stop $vt_plan(stop_pct)%"
  puts $report "# swap ROUND CELL FROM TO SLACK_OF_THE_PATH ENDPOINT_OF_THE_PATH"
  set reason "rounds"
  for {set round 1} {$round <= $vt_plan(rounds)} {incr round} {
    if {$wires ne ""} {
      estimate_parasitics $wires
    }
    if {[vt_share_pct] >= $vt_plan(stop_pct)} {
      set reason "stop share"
      break
    }
    set worst [worst_setup_slack]
    if {$worst >= $target} {
      set reason "target met"
      break
    }
    if {[vt_round $round $target $hold_guard $report] == 0} {
      set reason "no cell left"
      break
    }
  }
  if {$wires ne ""} {
    estimate_parasitics $wires
  }
  lassign [vt_counts] total super
  set line [format "vt: stage %s ended (%s): worst setup %.2f ps, SLVT %d of %d cells, %.2f%%" \
    $stage $reason [worst_setup_slack] $super $total [vt_share_pct]]
  puts $report "# $line"
  close $report
  puts $line
  if {[vt_share_pct] > $vt_plan(cap_pct)} {
    error "vt: the SLVT share is over the specification's cap of $vt_plan(cap_pct)%"
  }
}

# targets and hold guards of the passes, in ps. After placement the target covers what
# the tree and the routes take from setup; on the routed layout it is the ECO round's
# setup margin. The hold guard keeps a swapped cell clear of the hold margins before
# routing (15 ps) and in the ECO round (15 ps). A trial run may give other targets as
# VT_PLACE_TARGET and VT_ECO_TARGET in the environment; the grade's build gives none. The
# timing views' check reads this file outside the layout tool, so the settings are read
# from the environment here rather than by the flow library's flow_setting
proc vt_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set vt_plan(place_target) [vt_setting VT_PLACE_TARGET 40]
set vt_plan(place_hold_guard) 25
set vt_plan(eco_target) [vt_setting VT_ECO_TARGET 20]
set vt_plan(eco_hold_guard) 20
