# instances whose name fits one of the patterns; a level of the flat netlist
# is joined by a dot or by a slash, and both are tried
proc instances_matching {patterns {exclude {}}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $exclude $name]} {
      continue
    }
    foreach pattern $patterns {
      set slashed [string map {. /} $pattern]
      if {[string match $pattern $name] || [string match $slashed $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# units of the block by the names that the netlist keeps (registers and clock gates),
# north to south in each cluster; the first unit whose pattern fits takes the cell
proc cluster_units {cluster} {
  set c u_cl$cluster
  return [list \
    lsu       [list $c.u_lsu.* $c.ex1_lsu_*] \
    execute   [list $c.u_alu.* $c.alu_* $c.u_shf.* $c.shf_* $c.u_mac.* $c.ex2_* $c.ex3_* $c.u_gate_ex2* $c.u_gate_ex3*] \
    regfile   [list $c.u_regfile.* $c.*] \
    input     [list u_buf$cluster.*]]
}

# registers of each unit of both clusters, in the order of cluster_units; cells named
# in the dict variable taken are passed over, and those found are added to it
proc unit_registers {taken_name} {
  upvar $taken_name taken
  set units [dict create]
  foreach cluster {0 1} {
    foreach {unit patterns} [cluster_units $cluster] {
      set cells [instances_matching $patterns $taken]
      foreach inst $cells {
        dict set taken [$inst getName] 1
      }
      dict set units $unit$cluster $cells
    }
  }
  return $units
}

# pass-through stages, found from the ports: stage 2 drives pt_out, stage 1 is the
# rest of the instance that holds stage 2
proc passthrough_stages {} {
  set flops [all_flops]
  set stage2 [flops_feeding_ports $flops pt_out_*]
  if {[llength $stage2] == 0} {
    error "plan: no flop drives the pass-through outputs"
  }
  set name [[lindex $stage2 0] getName]
  regexp {^([^./]+)[./]} $name whole instance
  set stage1 {}
  foreach inst [instances_matching [list $instance.*]] {
    if {[lsearch -exact $stage2 $inst] < 0 && [is_flop $inst]} {
      lappend stage1 $inst
    }
  }
  puts "plan: pass-through instance $instance, [llength $stage1] flops in stage 1, [llength $stage2] in stage 2"
  return [list $stage1 $stage2]
}

# the floorplan of dsp_core: columns, bands, edge columns and pins, from the data flow
# layers and pin steps come from the kit's floorplan script
proc plan_dsp_core {utilisation north_layers south_layers side_layers north_step side_step report_file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set core_x1 [microns [$core xMax]]
  set core_y1 [microns [$core yMax]]
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]

  # groups of named cells, pass-through first since it has no logic of its own
  lassign [passthrough_stages] stage1 stage2
  set taken [dict create]
  foreach inst [concat $stage1 $stage2] {
    dict set taken [$inst getName] 1
  }
  set group_cells [unit_registers taken]
  set group_names [dict keys $group_cells]
  set middle {}
  foreach inst [concat [all_flops] [instances_by_master $::kit(clock_gate_masters)]] {
    if {![dict exists $taken [$inst getName]]} {
      lappend middle $inst
    }
  }
  lappend group_names middle
  dict set group_cells middle $middle
  lassign [group_cones $group_names $group_cells] areas members

  # middle column for the cross-cluster registers and the register-port bridge
  set middle_width [expr {[dict get $areas middle] / ($core_height * $utilisation)}]
  set middle_width [expr {max($middle_width, 0.04 * $core_width)}]
  set middle_x0 [expr {$core_x0 + ($core_width - $middle_width) / 2.0}]
  set middle_x1 [expr {$middle_x0 + $middle_width}]

  # bands of each cluster, north to south, from the mean area of both clusters
  set column_area 0.0
  foreach unit {input regfile execute lsu} {
    set unit_area($unit) [expr {([dict get $areas ${unit}0] + [dict get $areas ${unit}1]) / 2.0}]
    set column_area [expr {$column_area + $unit_area($unit)}]
  }
  set top $core_y1
  foreach unit {input regfile execute lsu} {
    set height [expr {$core_height * $unit_area($unit) / $column_area}]
    set band($unit) [list [expr {$top - $height}] $top]
    set top [expr {$top - $height}]
  }
  set boundary [lindex $band(execute) 0]

  # pass-through pins centred on the boundary between execution units and LSU
  set bus_ports [concat [bus_ports pt_in_data 128] pt_in_valid]
  set bus_height [expr {[llength $bus_ports] * $side_step}]
  set bus_y0 [expr {$boundary - $bus_height / 2.0}]
  set bus_y1 [expr {$bus_y0 + $bus_height}]
  place_port_row $bus_ports west $bus_y0 $bus_y1 $side_layers
  place_port_row [concat [bus_ports pt_out_data 128] pt_out_valid] east $bus_y0 $bus_y1 $side_layers

  # edge columns for the two stages, fenced, at 70% over the pins' height
  set stage_area [expr {max([instance_area $stage1], [instance_area $stage2])}]
  set edge_width [expr {$stage_area / (0.7 * $bus_height)}]
  set edge_y0 [expr {$bus_y0 - 0.1 * $bus_height}]
  set edge_y1 [expr {$bus_y1 + 0.1 * $bus_height}]
  set stage1_box [list $core_x0 $edge_y0 [expr {$core_x0 + $edge_width}] $edge_y1]
  set stage2_box [list [expr {$core_x1 - $edge_width}] $edge_y0 $core_x1 $edge_y1]
  guide_region stage1 $stage1_box $stage1
  guide_region stage2 $stage2_box $stage2

  # cluster 0 west, cluster 1 mirrored east, both clear of the edge columns;
  # cells that no unit claims start anywhere in the core
  set generator 1
  seed_cells [[ord::get_db_block] getInsts] [list $core_x0 $core_y0 $core_x1 $core_y1] generator
  set west_x0 [expr {$core_x0 + $edge_width}]
  set east_x1 [expr {$core_x1 - $edge_width}]
  foreach unit {input regfile execute lsu} {
    lassign $band($unit) y0 y1
    set boxes(${unit}0) [list $west_x0 $y0 $middle_x0 $y1]
    set boxes(${unit}1) [list $middle_x1 $y0 $east_x1 $y1]
    foreach cluster {0 1} {
      seed_cells [dict get $members $unit$cluster] $boxes($unit$cluster) generator
      odb::dbStringProperty_create $block "band_$unit$cluster" $boxes($unit$cluster)
    }
  }
  seed_cells [dict get $members middle] [list $middle_x0 $core_y0 $middle_x1 $core_y1] generator
  seed_cells $stage1 $stage1_box generator
  seed_cells $stage2 $stage2_box generator

  # north pins: each bundle over its cluster, control, register port and scan between
  set west_centre [expr {($core_x0 + $middle_x0) / 2.0}]
  set east_centre [expr {($middle_x1 + $core_x1) / 2.0}]
  set bundle0 [concat bnd0_valid [bus_ports bnd0_data [llength [interface_ports bnd0_data*]]] bnd0_ready]
  set bundle1 [lreverse [concat bnd1_valid [bus_ports bnd1_data [llength [interface_ports bnd1_data*]]] bnd1_ready]]
  set half [expr {[llength $bundle0] * $north_step / 2.0}]
  place_port_row $bundle0 north [expr {$west_centre - $half}] [expr {$west_centre + $half}] $north_layers
  place_port_row $bundle1 north [expr {$east_centre - $half}] [expr {$east_centre + $half}] $north_layers

  set control [concat \
    [bus_ports scan_in 16] [bus_ports scan_out 16] scan_en \
    rst_n stall clk cfg_clk cfg_rst_n cfg_req cfg_we \
    [bus_ports cfg_addr 12] [bus_ports cfg_wdata 32] cfg_ack [bus_ports cfg_rdata 32]]
  set centre [expr {($core_x0 + $core_x1) / 2.0}]
  set room [expr {($east_centre - $half) - ($west_centre + $half)}]
  set control_step [expr {min($north_step, 0.9 * $room / [llength $control])}]
  set half_control [expr {[llength $control] * $control_step / 2.0}]
  place_port_row $control north [expr {$centre - $half_control}] [expr {$centre + $half_control}] $north_layers

  # south pins: each memory port under its cluster
  set memory0 [concat mem0_req mem0_we [bus_ports mem0_be 4] [bus_ports mem0_addr 32] [bus_ports mem0_wdata 32] [bus_ports mem0_rdata 32]]
  set memory1 [lreverse [concat mem1_req mem1_we [bus_ports mem1_be 4] [bus_ports mem1_addr 32] [bus_ports mem1_wdata 32] [bus_ports mem1_rdata 32]]]
  set half [expr {[llength $memory0] * $north_step / 2.0}]
  place_port_row $memory0 south [expr {$west_centre - $half}] [expr {$west_centre + $half}] $south_layers
  place_port_row $memory1 south [expr {$east_centre - $half}] [expr {$east_centre + $half}] $south_layers

  # every port must have a place
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "plan: port [$bterm getName] has no place"
    }
  }

  set plan [open $report_file w]
  puts $plan [format "middle_column_um %.3f %.3f" $middle_x0 $middle_x1]
  foreach unit {input regfile execute lsu} {
    puts $plan [format "band_um %-8s %.3f %.3f" $unit {*}$band($unit)]
  }
  puts $plan [format "passthrough_pins_um %.3f %.3f" $bus_y0 $bus_y1]
  puts $plan [format "edge_column_um %.3f" $edge_width]
  close $plan
  return $areas
}

# nets of the sample bus between the two stages, through any buffers and inverters
proc passthrough_bus_nets {} {
  global kit
  lassign [passthrough_stages] stage1 stage2
  set names {}
  foreach inst $stage2 {
    set net [[$inst findITerm $kit(flop_data_pin)] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      lappend names [$net getName]
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set source [$driver getInst]
      if {[lsearch -exact $kit(repeater_masters) [[$source getMaster] getName]] < 0} {
        break
      }
      set net [[$source findITerm $kit(buffer_input_pin)] getNet]
    }
  }
  return $names
}

# how well the soft guides held: the share of each unit's registers that lie in its band
proc report_unit_bands {file} {
  set block [ord::get_db_block]
  lassign [passthrough_stages] stage1 stage2
  set taken [dict create]
  foreach inst [concat $stage1 $stage2] {
    dict set taken [$inst getName] 1
  }
  set report [open $file w]
  puts $report "# unit registers inside_band share"
  dict for {unit cells} [unit_registers taken] {
    set property [odb::dbStringProperty_find $block "band_$unit"]
    if {$property eq "NULL"} {
      error "plan: the database holds no band for $unit"
    }
    lassign [$property getValue] x0 y0 x1 y1
    set inside 0
    foreach inst $cells {
      lassign [$inst getLocation] x y
      set x [microns $x]
      set y [microns $y]
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        incr inside
      }
    }
    set count [llength $cells]
    puts $report [format "%-10s %5d %5d %.3f" $unit $count $inside [expr {$count ? double($inside) / $count : 0.0}]]
  }
  close $report
}
