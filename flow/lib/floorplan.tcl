# die of the given aspect (width over height) with margins of whole rows, whose core
# holds the cell area at the given utilisation; the row count is chosen for the
# utilisation nearest the aim, and the side margins take up the rounding of the sites
proc outline_for_area {cell_area utilisation aspect margin_rows} {
  global kit
  set site [find_site $kit(site)]
  set site_width [microns [$site getWidth]]
  set row_height [microns [$site getHeight]]
  set margin [expr {$margin_rows * $row_height}]
  set core_area [expr {$cell_area / $utilisation}]

  # die height H from (aspect * H - 2m)(H - 2m) = core area
  set b [expr {2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set estimate [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set estimate_rows [expr {int(round(($estimate - 2.0 * $margin) / $row_height))}]

  set best ""
  for {set rows [expr {$estimate_rows - 3}]} {$rows <= $estimate_rows + 3} {incr rows} {
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2.0 * $margin}]
    set die_width [expr {$aspect * $die_height}]
    set sites [expr {int(floor(($die_width - 2.0 * $margin) / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set core_x0 [expr {floor(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
    set achieved [expr {$cell_area / ($core_width * $core_height)}]
    set error [expr {abs($achieved - $utilisation)}]
    if {$best eq "" || $error < [dict get $best error]} {
      set best [dict create \
        die [list 0 0 $die_width $die_height] \
        core [list $core_x0 $margin [expr {$core_x0 + $core_width}] [expr {$margin + $core_height}]] \
        rows $rows sites $sites utilisation $achieved error $error]
    }
  }
  return $best
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "floorplan: no site $name"
}

# logic behind each group of flops: the group of a flop takes the gates in its input cone
# that no earlier group has taken, so that the area and the cells of each unit are known
# although the flat netlist names only its registers
proc group_cones {group_names group_instances} {
  set claimed [dict create]
  set members [dict create]
  set areas [dict create]
  foreach name $group_names {
    set queue [dict get $group_instances $name]
    set cells $queue
    foreach inst $queue {
      dict set claimed [$inst getName] $name
    }
    while {[llength $queue] > 0} {
      set next {}
      foreach inst $queue {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          set driver [net_driver $net]
          if {$driver eq ""} {
            continue
          }
          set source [$driver getInst]
          set source_name [$source getName]
          if {[dict exists $claimed $source_name]} {
            continue
          }
          if {[lsearch -exact [all_flop_masters] [[$source getMaster] getName]] >= 0} {
            continue
          }
          dict set claimed $source_name $name
          lappend cells $source
          lappend next $source
        }
      }
      set queue $next
    }
    dict set members $name $cells
    dict set areas $name [instance_area $cells]
  }
  return [list $areas $members]
}

# a soft guide: each cell starts at a random place in its unit's box, and the placer
# goes on from there, so units keep their order while cells may still cross the edges
proc seed_cells {cells box generator} {
  upvar $generator state
  lassign $box x0 y0 x1 y1
  foreach inst $cells {
    if {[$inst isFixed] || ![is_core_cell $inst]} {
      continue
    }
    set state [expr {($state * 1103515245 + 12345) % 2147483648}]
    set x [expr {$x0 + ($x1 - $x0) * $state / 2147483648.0}]
    set state [expr {($state * 1103515245 + 12345) % 2147483648}]
    set y [expr {$y0 + ($y1 - $y0) * $state / 2147483648.0}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
  puts [format "seed %5d cells in %.2f %.2f %.2f %.2f" [llength $cells] $x0 $y0 $x1 $y1]
}

proc all_flop_masters {} {
  global kit
  if {![info exists kit(flop_masters)]} {
    set kit(flop_masters) [concat [dict keys $kit(scan_map)] [dict values $kit(scan_map)] $kit(clock_gate_masters)]
  }
  return $kit(flop_masters)
}

# a fence: the group's cells stay inside, and the placer keeps all other cells out
proc guide_region {name box instances} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts [format "region %-12s %4d cells in %.2f %.2f %.2f %.2f" $name [llength $instances] $x0 $y0 $x1 $y1]
  return $region
}

# ports along one edge, in the given order, evenly between two positions,
# with layers taken in turn
proc place_port_row {ports edge from to layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set position [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north {
        set location [list $position [microns [$die yMax]]]
      }
      south {
        set location [list $position [microns [$die yMin]]]
      }
      west {
        set location [list [microns [$die xMin]] $position]
      }
      east {
        set location [list [microns [$die xMax]] $position]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# the bits of a bus, lowest first, as the port names of the database
proc bus_ports {base width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports "${base}\[$bit\]"
  }
  return $ports
}

# ports of an interface, in port order of the design, buses lowest bit first
proc interface_ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

proc report_floorplan {file outline areas} {
  set report [open $file w]
  puts $report [format "die_um %.3f %.3f %.3f %.3f" {*}[dict get $outline die]]
  puts $report [format "core_um %.3f %.3f %.3f %.3f" {*}[dict get $outline core]]
  puts $report "rows [dict get $outline rows] sites [dict get $outline sites]"
  lassign [dict get $outline die] x0 y0 x1 y1
  puts $report [format "die_aspect %.4f" [expr {($x1 - $x0) / ($y1 - $y0)}]]
  puts $report [format "cell_area_um2 %.2f" [logic_cell_area]]
  puts $report [format "utilisation_pct %.2f" [expr {100.0 * [dict get $outline utilisation]}]]
  dict for {name area} $areas {
    puts $report [format "group_area_um2 %-12s %.2f" $name $area]
  }
  close $report
}

# both ends of every supply pin on the given layer, as feed points in the form of the
# sign-off configuration; each point lies half a pin width inside the pin's end, and
# the short boxes that the grid tool adds at the die edge are passed over
proc report_supply_feeds {file layer_name} {
  set block [ord::get_db_block]
  set report [open $file w]
  foreach net_name {VDD VSS} {
    set points {}
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne $layer_name} {
            continue
          }
          if {[$box getDY] < [$box getDX]} {
            continue
          }
          set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
          set half [expr {([microns [$box xMax]] - [microns [$box xMin]]) / 2.0}]
          lappend points [format {["%s", %.3f, %.3f]} $layer_name $x [expr {[microns [$box yMin]] + $half}]]
          lappend points [format {["%s", %.3f, %.3f]} $layer_name $x [expr {[microns [$box yMax]] - $half}]]
        }
      }
    }
    if {[llength $points] == 0} {
      error "floorplan: no pin of $net_name on $layer_name"
    }
    puts $report "sources.$net_name = \[\n  [join [lsort -dictionary $points] ",\n  "]\n\]"
  }
  close $report
}

# the rails of a supply wire on the given layer, as {x0 x1 y} in database units
proc supply_rails {swire rail_layer} {
  set rails {}
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getWireShapeType] ne "FOLLOWPIN"} {
      continue
    }
    if {[[$box getTechLayer] getName] eq $rail_layer} {
      lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $rails
}

# the x of the middle of each vertical strap of a supply wire on the given layer, west to east
proc supply_straps {swire layer_name} {
  set xs {}
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" || [$box getDY] <= [$box getDX]} {
      continue
    }
    if {[[$box getTechLayer] getName] eq $layer_name} {
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $xs]
}

# the parts of the grid tool's via stacks of a supply wire between two layers, by the
# place "x y" of the stack: {via VIA LEVEL} for each via whose layers lie between them
# (LEVEL: the routing level of its bottom layer), and
# {fill LAYER dx0 dy0 dx1 dy1} for each pad that it drew for the least metal area (a
# wire of shape DRCFILL centred on the stack) on a layer above the lower one
proc supply_stack_parts {swire low_layer high_layer} {
  set tech [[ord::get_db] getTech]
  set low [[$tech findLayer $low_layer] getRoutingLevel]
  set high [[$tech findLayer $high_layer] getRoutingLevel]
  set stacks [dict create]
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getRoutingLevel] < $low || [[$via getTopLayer] getRoutingLevel] > $high} {
        continue
      }
      lassign [$box getViaXY] x y
      dict lappend stacks "$x $y" [list via $via [[$via getBottomLayer] getRoutingLevel]]
    } elseif {[$box getWireShapeType] eq "DRCFILL"} {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] <= $low || [$layer getRoutingLevel] > $high} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend stacks "$x $y" [list fill $layer \
        [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
    }
  }
  return $stacks
}

# copies the parts of a stack to another place
proc copy_stack_parts {swire parts x y} {
  foreach part $parts {
    if {[lindex $part 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $part 1] $x $y STRIPE
    } else {
      lassign $part kind layer dx0 dy0 dx1 dy1
      odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] DRCFILL
    }
  }
}

# a strap on the given layer over each rail of either supply net, as long as the rail and
# centred on it; narrower than the row, so that it covers no rail of the other net and
# none of their via stacks. The top via of the stack at each crossing of its rail with a
# vertical strap of its net on the layer above joins it to that strap; where a crossing
# has no stack, a copy of that via is added, which takes no track of any signal layer
proc add_rail_straps {rail_layer strap_layer width} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $strap_layer]
  set upper [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  set half [expr {[dbu $width] / 2}]
  set count 0
  set joins 0
  set added 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set straps [supply_straps $swire [$upper getName]]
      set vias [supply_stack_parts $swire $strap_layer [$upper getName]]
      set template {}
      dict for {place parts} $vias {
        foreach part $parts {
          if {[lindex $part 0] eq "via"} {
            set template [list $part]
          }
        }
      }
      foreach rail [supply_rails $swire $rail_layer] {
        lassign $rail x0 x1 y
        odb::dbSBox_create $swire $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
        incr count
        foreach x $straps {
          if {$x < $x0 || $x > $x1} {
            continue
          }
          incr joins
          if {![dict exists $vias "$x $y"]} {
            if {$template eq ""} {
              error "floorplan: no via of $net_name from $strap_layer to [$upper getName] to copy"
            }
            copy_stack_parts $swire $template $x $y
            incr added
          }
        }
      }
    }
  }
  puts [format "rail straps: %d on %s, %.3f um wide; %d joins to the %s straps, %d of them added" \
    $count $strap_layer $width $joins [$upper getName] $added]
}

# a rail that runs on past the outermost vertical strap of its net (on the layer above the
# strap layer) by more than half the straps' pitch gets a copy of its nearest stack, from
# the rail up to the strap layer with the pads' fill, at the given distance from its end;
# so the cells beyond the outermost vertical strap of their net are fed from the strap
# over their rail
proc feed_rail_ends {rail_layer strap_layer inset} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set low [[$tech findLayer $rail_layer] getRoutingLevel]
  set upper [$tech findRoutingLayer [expr {[[$tech findLayer $strap_layer] getRoutingLevel] + 1}]]
  set step [dbu $inset]
  foreach net_name {VDD VSS} {
    set added {}
    foreach swire [[$block findNet $net_name] getSWires] {
      set straps [supply_straps $swire [$upper getName]]
      if {[llength $straps] < 2} {
        continue
      }
      set pitch [expr {[lindex $straps 1] - [lindex $straps 0]}]
      # the stacks of each rail that start on it, by the rail's height
      set stacks [supply_stack_parts $swire $rail_layer $strap_layer]
      set by_rail [dict create]
      dict for {place parts} $stacks {
        lassign $place x y
        foreach part $parts {
          if {[lindex $part 0] eq "via" && [lindex $part 2] == $low} {
            dict lappend by_rail $y $x
          }
        }
      }
      foreach rail [supply_rails $swire $rail_layer] {
        lassign $rail x0 x1 y
        if {![dict exists $by_rail $y]} {
          continue
        }
        set xs [lsort -integer [dict get $by_rail $y]]
        set ends {}
        if {[lindex $straps 0] - $x0 > $pitch / 2} {
          lappend ends [lindex $xs 0] [expr {$x0 + $step}]
        }
        if {$x1 - [lindex $straps end] > $pitch / 2} {
          lappend ends [lindex $xs end] [expr {$x1 - $step}]
        }
        foreach {from to} $ends {
          copy_stack_parts $swire [dict get $stacks "$from $y"] $to $y
          lappend added [format %.3f [microns $to]]
        }
      }
    }
    puts "rail ends fed: [llength $added] stacks of $net_name up to $strap_layer, at x = [lsort -unique $added] um"
  }
}
