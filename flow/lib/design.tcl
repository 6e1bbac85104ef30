proc flow_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow setting $name is not given"
  }
  return $default
}

proc read_kit_views {} {
  global kit
  read_lef $kit(tech_lef)
  foreach lef $kit(cell_lefs) {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib $kit(slow_libs) {
    read_liberty -corner slow $lib
  }
  foreach lib $kit(fast_libs) {
    read_liberty -corner fast $lib
  }
}

# constraints, wire values and derates for timing at any stage; behind the clock tree
# the constraints are read with the tree marked as built, so that port delays count
# from the clocks' mean arrival at the registers and the clocks propagate
proc read_timing_setup {sdc {tree_built 0}} {
  global kit
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $kit(rc_script)
  # estimates of unrouted wires then foretell the extraction of the routed ones: with
  # the platform's wire values alone, global-route timing read 0.7 ns better than the
  # extraction on IHP
  set_extraction_rules_file -flow $kit(rcx_rules)
  set_dont_use $kit(dont_use)
  set_timing_derate -early [expr {1.0 - $kit(derate)}]
  set_timing_derate -late [expr {1.0 + $kit(derate)}]
}

proc load_stage {db sdc {tree_built 0}} {
  read_kit_views
  read_db $db
  read_timing_setup $sdc $tree_built
}

proc save_stage {folder} {
  file mkdir $folder
  write_db $folder/dsp_core.odb
  write_def $folder/dsp_core.def
  write_verilog $folder/dsp_core.v
}

# cell area of the design, without taps, fill and other physical cells
proc logic_cell_area {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / double($dbu * $dbu)}]
}

proc microns {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$value / double($dbu)}]
}

proc dbu {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round($value * $dbu)}]
}

# routing layers, the capacity kept back on each layer, and the layers of the sample
# bus: the same for the placer, which judges congestion on global routes, and for
# global routing itself
proc set_routing_resources {net_layers_command} {
  global kit
  set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)
  foreach {layer share} $kit(route_adjustments) {
    set_global_routing_layer_adjustment $layer $share
  }
  {*}$net_layers_command $kit(bus_layers) [get_nets [passthrough_bus_nets]]
}

# gcells of a congestion report whose edges are over the adjusted capacity, as a dict
# of "column,row" keys, each widened by a halo of gcells on every side; the gcell size
# is the width of the report's boxes. A report without a box is an error
proc congested_gcells {report_file halo} {
  set channel [open $report_file r]
  set text [read $channel]
  close $channel
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  set cells [dict create]
  set size 0.0
  foreach {whole x0 y0 x1 y1} $boxes {
    if {$size == 0.0} {
      set size [expr {$x1 - $x0}]
    }
    set column [expr {int(floor(($x0 + $x1) / 2.0 / $size))}]
    set row [expr {int(floor(($y0 + $y1) / 2.0 / $size))}]
    for {set dx -$halo} {$dx <= $halo} {incr dx} {
      for {set dy -$halo} {$dy <= $halo} {incr dy} {
        dict set cells "[expr {$column + $dx}],[expr {$row + $dy}]" 1
      }
    }
  }
  # a report that names violations must give their boxes
  set violations [regexp -all {violation type:} $text]
  if {$violations != [llength $boxes] / 5} {
    error "congestion: $violations violations but [expr {[llength $boxes] / 5}] boxes in $report_file"
  }
  return [list $size $cells]
}

# movable core cells whose middle lies in one of the given gcells
proc cells_in_gcells {size gcells} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_core_cell $inst] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set key "[expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]"
    if {[dict exists $gcells $key]} {
      lappend found $inst
    }
  }
  return $found
}

# empty sites beside the cells where global routes are over capacity: the placement is
# routed globally, the cells in and around the crowded gcells get padding on both sides,
# and the placer spreads them from where they stand. Returns the number of cells padded
proc pad_congested_cells {report_file halo sites} {
  global_route -allow_congestion -congestion_report_file $report_file
  return [pad_cells_in_report $report_file $halo $sites]
}

# gcells over capacity in a congestion report of the global router
proc congestion_count {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set channel [open $report_file r]
  set text [read $channel]
  close $channel
  return [regexp -all {violation type:} $text]
}

# placement against congestion, in rounds: each placement is routed globally and judged by
# the gcells over capacity; the cells in and around those gcells get padding and the placer
# spreads them again. The last placement is judged too, and the least crowded placement of
# all stays: a round can leave more crowding than the one before (IHP base, release 1.7:
# 53 gcell edges over after the second round, 172 after the third, which no round judged;
# runs/r18.rst). The placer runs at the given density
proc spread_congested_cells {reports halo sites rounds density} {
  if {$rounds <= 0} {
    return
  }
  set best_count ""
  set best_placement 0
  for {set placement 0} {$placement <= $rounds} {incr placement} {
    set report $reports/congestion_placed_[expr {$placement + 1}].rpt
    global_route -allow_congestion -congestion_report_file $report
    set count [congestion_count $report]
    puts "congestion: placement $placement, $count gcells over capacity"
    if {$best_count eq "" || $count < $best_count} {
      set best_count $count
      set best_placement $placement
      save_snapshot -replace least_crowded
    }
    if {$placement == $rounds || $count == 0} {
      break
    }
    pad_cells_in_report $report $halo $sites
    global_placement -skip_initial_place -timing_driven -density $density
  }
  if {$best_placement != $placement} {
    restore_snapshot least_crowded
  }
  puts "congestion: placement $best_placement of 0 to $placement kept, $best_count gcells over capacity"
}

# the same padding from the report of a global route that has been made; the cells
# move at the next legalisation or placement
proc pad_cells_in_report {report_file halo sites} {
  if {![file exists $report_file] || [file size $report_file] == 0} {
    puts "congestion: no gcell over capacity, no padding"
    return 0
  }
  lassign [congested_gcells $report_file $halo] size gcells
  if {[dict size $gcells] == 0} {
    puts "congestion: no gcell over capacity, no padding"
    return 0
  }
  set cells [cells_in_gcells $size $gcells]
  # the timer's instances, found by their full names, which hold brackets
  set instances {}
  foreach inst $cells {
    lappend instances [sta::find_instance [$inst getName]]
  }
  puts "congestion: [dict size $gcells] gcells of $size um, [llength $cells] cells padded by $sites sites"
  if {[llength $instances] > 0} {
    set_placement_padding -instances $instances -left $sites -right $sites
  }
  return [llength $cells]
}
