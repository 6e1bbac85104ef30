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

proc worst_hold_slack {{corner fast}} {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

proc worst_setup_slack {{corner slow}} {
  set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

# the stage's timing in the functional mode: the flow's constraints leave the scan enable
# free so that repairs see the shift paths, and the report holds it low as the func mode does
proc report_stage_timing {folder loops} {
  global kit
  set flow_slack [worst_setup_slack]
  set flow_hold_slack [worst_hold_slack fast]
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
  puts $summary "worst_hold_slack_fast_scan_enable_free $flow_hold_slack"
  puts $summary "total_negative_slack [total_negative_slack -max]"
  puts $summary "worst_hold_slack_fast [worst_hold_slack fast]"
  puts $summary "worst_hold_slack_slow [worst_hold_slack slow]"
  puts $summary "worst_setup_slack_fast [worst_setup_slack fast]"
  foreach {name from to} $loops {
    puts $summary "loop_slack $name [loop_slack $from $to]"
  }
  foreach clock [all_clocks] {
    puts $summary "clock [get_name $clock] period [get_property $clock period]"
  }
  close $summary
  unset_case_analysis [get_ports $kit(scan_enable_port)]
}

# the rising clock arrival at a pin for one corner, as {early late}, or {} where the
# clock does not reach the pin rising
proc clock_arrival {pin clock_name corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# cells of the clock network from a clock port down to one clock pin, counted by
# walking back through the drivers; each buffer, inverter and clock gate is a level
proc clock_levels {iterm cells_name} {
  global kit
  upvar $cells_name cells
  set levels 0
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne "" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    incr levels
    set inst [$driver getInst]
    dict set cells [$inst getName] [[$inst getMaster] getName]
    set next ""
    foreach pin $kit(clock_through_pins) {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && $input ne ""} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq "" || $levels > 64} {
      break
    }
    set net $next
  }
  return $levels
}

# insertion delay, skew, depth and slew of each clock tree, at each corner. The insertion
# delay of a register is taken midway between its early and late arrival, as the port
# budgets take it; skew is the spread of those midpoints, and the spread with derates is
# the latest late arrival less the earliest early one. Clock gates are no sinks: they
# count as levels of the tree and as its gates.
proc report_clock_trees {file} {
  global kit
  set block [ord::get_db_block]
  set report [open $file w]
  puts $report "# time unit [sta::unit_scale_suffix time]"
  puts $report "# clock corner sinks insertion_min insertion_mean insertion_max skew spread_with_derates"
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      set gate 0
      foreach output $outputs {
        if {[get_property $output is_clock]} {
          set gate 1
        }
      }
      if {!$gate} {
        lappend sinks $pin
      }
    }
    if {[llength $sinks] == 0} {
      error "clock trees: clock $name reaches no register"
    }
    foreach corner $corners {
      set total 0.0
      set count 0
      set low ""
      set high ""
      set earliest ""
      set latest ""
      foreach pin $sinks {
        set arrival [clock_arrival $pin $name $corner]
        if {[llength $arrival] != 2} {
          error "clock trees: no arrival of $name at [get_full_name $pin] at corner $corner"
        }
        lassign $arrival early late
        set middle [expr {($early + $late) / 2.0}]
        set total [expr {$total + $middle}]
        incr count
        if {$low eq "" || $middle < $low} {
          set low $middle
        }
        if {$high eq "" || $middle > $high} {
          set high $middle
        }
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
          set latest $late
        }
      }
      set mean [expr {$total / $count}]
      puts $report [format "clock %s %s %d %.4f %.4f %.4f %.4f %.4f" $name $corner $count \
        $low $mean $high [expr {$high - $low}] [expr {$latest - $earliest}]]
    }

    # depth, cells and slew of the tree
    set min_levels ""
    set max_levels 0
    set worst_slew 0.0
    set cells [dict create]
    foreach pin $sinks {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL"} {
        error "clock trees: no pin [get_full_name $pin] in the database"
      }
      set levels [clock_levels $iterm cells]
      if {$min_levels eq "" || $levels < $min_levels} {
        set min_levels $levels
      }
      if {$levels > $max_levels} {
        set max_levels $levels
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
      }
    }
    set buffers 0
    set others 0
    dict for {cell master} $cells {
      if {[lsearch -exact $kit(repeater_masters) $master] >= 0} {
        incr buffers
      } else {
        incr others
      }
    }
    puts $report [format "levels %s %d %d" $name $min_levels $max_levels]
    puts $report [format "tree_buffers %s %d" $name $buffers]
    puts $report [format "tree_gates %s %d" $name $others]
    puts $report [format "sink_slew_max %s %.4f" $name $worst_slew]
  }
  close $report
}

# ports whose net meets a cell other than a buffer or inverter; clock ports, which the
# tree's root buffer takes, and constant outputs, driven by a tie cell, are left out
proc report_port_buffers {file} {
  global kit
  set tie_masters {}
  foreach tie $kit(tie_cells) {
    lappend tie_masters [lindex [split $tie /] 0]
  }
  set unbuffered {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in [list $kit(core_clock) $kit(port_clock)]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr count
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] in $tie_masters} {
        break
      }
      if {[lsearch -exact $kit(repeater_masters) [$master getName]] < 0} {
        lappend unbuffered $name
        break
      }
    }
  }
  set report [open $file w]
  puts $report "ports $count"
  puts $report "ports_without_buffer [llength $unbuffered]"
  foreach name $unbuffered {
    puts $report "unbuffered $name"
  }
  close $report
}

# whether a port's net meets a cell other than a buffer, an inverter or a tie cell
proc port_is_bare {bterm tie_masters} {
  global kit
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $tie_masters} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[lsearch -exact $kit(repeater_masters) [$master getName]] < 0} {
      return 1
    }
  }
  return 0
}

# a buffer at each port that switches and meets logic directly: an input's buffer takes
# all its loads, an output's buffer drives the port alone. The layout tool's own port
# buffering puts a second cell behind the inverters that already drive the sample bus,
# which then no longer counts as one stage from its flops, so only bare ports are buffered
proc buffer_bare_ports {master_name} {
  global kit
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ports: no cell $master_name"
  }
  set tie_masters {}
  foreach tie $kit(tie_cells) {
    lappend tie_masters [lindex [split $tie /] 0]
  }
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in [list $kit(core_clock) $kit(port_clock)]} {
      continue
    }
    if {![port_is_bare $bterm $tie_masters]} {
      continue
    }
    # the port keeps its own net, so that its name stays on the port side; the cells
    # move to a new net. Brackets of bus bits are left out of the new names, because
    # the power analysis of the workload cannot read them there
    set plain_name [string map {[ _ ] {}} $name]
    # a later call, after a repair took the first buffer out, may find the names taken:
    # a number is added until both are free
    set suffix ""
    set number 0
    while {[$block findInst "port_buffer_$plain_name$suffix"] ne "NULL" || [$block findNet "port_net_$plain_name$suffix"] ne "NULL"} {
      incr number
      set suffix "_$number"
    }
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $master "port_buffer_$plain_name$suffix"]
    set new_net [odb::dbNet_create $block "port_net_$plain_name$suffix"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm $kit(buffer_input_pin)] connect $net
      [$buffer findITerm $kit(buffer_output_pin)] connect $new_net
    } else {
      [$buffer findITerm $kit(buffer_input_pin)] connect $new_net
      [$buffer findITerm $kit(buffer_output_pin)] connect $net
    }

    # next to the pin, inside the core; legalisation finds the site
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "ports: $count bare ports buffered with $master_name"
  return $count
}

# where a hold pad goes: "" for next to the end, where the tool chooses. A fence keeps
# out every cell that is not of its group, and the legaliser does not move a cell out
# of one, so an end inside a fence gets its pad beside the cell that drives it where that
# cell is outside, and else just outside the fence's edge that faces the core's centre
proc pad_location {pin} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $pin]]
  set inst [$iterm getInst]
  if {[$inst getGroup] eq "NULL"} {
    return ""
  }
  set driver [net_driver [$iterm getNet]]
  if {$driver ne "" && [[$driver getInst] getGroup] eq "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    return [list [microns $x] [microns $y]]
  }
  set box [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
  set core [$block getCoreArea]
  lassign [$inst getLocation] x y
  if {[$box xMin] - [$core xMin] > [$core xMax] - [$box xMax]} {
    set x [expr {[$box xMin] - [dbu 1.0]}]
  } else {
    set x [expr {[$box xMax] + [dbu 1.0]}]
  }
  return [list [microns $x] [microns $y]]
}

# hold ends that the repair leaves, padded with buffers before the end pin, one buffer an
# end in each pass. The repair gives up on an end where it finds no free sites near it (as
# in the full rows of the load/store band and in the pass-through fence); the buffer here
# takes any site that legalisation finds. An end is padded only while its setup slack
# keeps the given reserve, so the padding never costs setup. Ends fed from input ports
# are padded to a margin of their own: their delays count from the register nearest the
# mean clock arrival, which sign-off picks at each corner alone and the flow over both,
# and sign-off has read their hold up to 15 ps worse than the flow on global routes.
# Wires are estimated as the stage gives (-placement or -global_routing).
proc pad_hold_ends {margin port_margin buffer_cell setup_reserve passes wires} {
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics $wires
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {max($margin, $port_margin)}]]
    set padded 0
    set skipped 0
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set from_port [get_property [get_property $path startpoint] is_port]
      if {!$from_port && [get_property $path slack] >= $margin} {
        continue
      }
      if {[get_property $pin slack_max] < $setup_reserve} {
        incr skipped
        continue
      }
      set location [pad_location $pin]
      if {$location eq ""} {
        insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad_net
      } else {
        insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad_net -location $location
      }
      incr padded
    }
    puts "hold pads: pass $pass, [expr {$padded + $skipped}] ends under their margin, $padded padded, $skipped kept for setup"
    incr total $padded
    if {$padded == 0} {
      break
    }
  }
  return $total
}

# the buffer tree of an input port: its buffers and inverters level by level, the pins
# that it reaches and the largest fanout of any of its nets
proc report_port_tree {port file} {
  global kit
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port tree: no port $port"
  }
  set nets [list [$bterm getNet]]
  set levels 0
  set cells 0
  set sinks 0
  set widest 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[lsearch -exact $kit(repeater_masters) [[$inst getMaster] getName]] >= 0} {
          incr cells
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      if {$loads > $widest} {
        set widest $loads
      }
    }
    if {[llength $next] > 0} {
      incr levels
    }
    set nets $next
  }
  set report [open $file a]
  puts $report "port_tree $port levels $levels buffers $cells sinks $sinks largest_fanout $widest"
  close $report
}
