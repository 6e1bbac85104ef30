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
