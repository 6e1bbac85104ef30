# procedures of the release 1.1 ECO (eco/flow/apply.tcl): the plan's commands, the
# choice of the net that a new pin joins, the cells that the ECO makes, and the sweep of
# the cells that no longer drive anything

# the plan, as sourced: targets, target registers and cone cells
set plan_targets {}
set plan_registers [dict create]
set plan_cells [dict create]

proc eco_target {base pin reference} {
  global plan_targets
  lappend plan_targets [list $base $pin $reference]
}

proc eco_register {base name master connections} {
  global plan_registers
  dict set plan_registers $base [list $name $master $connections]
}

proc eco_cell {name master targets connections} {
  global plan_cells
  dict set plan_cells $name [list $master $targets $connections]
}

# what the ECO did, for its report
set made_cells {}
set made_registers {}
set removed_cells {}
set cell_number 0

# registers and clock gates of the database by base name
proc boundary_cells_by_base {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_boundary $inst]} {
      dict set found [eco_base_name [$inst getName]] $inst
    }
  }
  return $found
}

proc is_buffer_master {name} {
  global kit
  if {[lsearch -exact $kit(repeater_masters) $name] < 0} {
    return 0
  }
  return [expr {[string match -nocase "*buf*" $name]}]
}

proc is_tie_master {name} {
  global kit
  foreach tie $kit(tie_cells) {
    if {[lindex [split $tie /] 0] eq $name} {
      return 1
    }
  }
  return 0
}

# a net and every net that carries its signal with the same polarity: through buffers,
# and through pairs of inverters (IHP's scan enable, say, runs through an inverter tree).
# Nets that meet a port are left out, but for the first: a scan-out buffer's output
# carries a chain's last register, yet belongs to the port
proc buffered_nets {net} {
  set found [list $net]
  set seen [dict create [$net getName] 1]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer_master $master]} {
        set next_inverted $inverted
      } elseif {[is_inverter_master $master]} {
        set next_inverted [expr {!$inverted}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} {
          continue
        }
        set next [$output getNet]
        if {$next eq "NULL" || [dict exists $seen [$next getName]] || [llength [$next getBTerms]] > 0} {
          continue
        }
        dict set seen [$next getName] 1
        lappend queue [list $next $next_inverted]
        if {!$next_inverted} {
          lappend found $next
        }
      }
    }
  }
  return $found
}

proc is_inverter_master {name} {
  global kit
  if {[lsearch -exact $kit(repeater_masters) $name] < 0} {
    return 0
  }
  return [expr {[string match -nocase "*inv*" $name]}]
}

# where a net is driven from: its driving cell, or its port
proc net_source_location {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [[$driver getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {0 0}
}

proc nearest_net {nets location} {
  lassign $location x y
  set best ""
  set best_distance 0
  foreach net $nets {
    lassign [net_source_location $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the database net of a boundary reference (a register's or clock gate's output, or an
# input port), the one among its buffered copies nearest to the new pin
proc boundary_net {reference location} {
  global boundary made_registers
  set block [ord::get_db_block]
  if {[lindex $reference 0] eq "port"} {
    set bterm [$block findBTerm [lindex $reference 1]]
    if {$bterm eq "NULL"} {
      error "eco: no port [lindex $reference 1]"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [lindex $reference 1]]
      $bterm connect $net
    }
    return [nearest_net [port_load_nets $net] $location]
  }
  lassign $reference kind base pin
  if {![dict exists $boundary $base]} {
    error "eco: no register or clock gate $base in the database"
  }
  set iterm [[dict get $boundary $base] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $base has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco1_net_[incr ::cell_number]"]
    $iterm connect $net
  }
  return [nearest_net [buffered_nets $net] $location]
}

# the nets that a port's loads may join: its buffer's output where it has one, since the
# port's own net then meets that buffer alone
proc port_load_nets {net} {
  set nets [buffered_nets $net]
  if {[llength $nets] > 1} {
    return [lrange $nets 1 end]
  }
  return $nets
}

# whether a pin already carries a boundary reference's signal
proc pin_carries {iterm reference} {
  global boundary
  if {[lindex $reference 0] eq "cell" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  if {[lindex $reference 0] eq "port"} {
    set root [[[ord::get_db_block] findBTerm [lindex $reference 1]] getNet]
  } else {
    lassign $reference kind base pin
    if {![dict exists $boundary $base]} {
      return 0
    }
    set root [[[dict get $boundary $base] findITerm $pin] getNet]
  }
  if {$root eq "NULL"} {
    return 0
  }
  return [expr {[lsearch -exact [buffered_nets $root] [$iterm getNet]] >= 0}]
}

# the mean place of the targets that a cone cell feeds
proc targets_location {targets} {
  global boundary
  set sum_x 0
  set sum_y 0
  set count 0
  foreach base $targets {
    if {![dict exists $boundary $base]} {
      continue
    }
    lassign [[dict get $boundary $base] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "eco: no placed target among $targets"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc new_instance {master_name name location} {
  global made_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign $location x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend made_cells [list $name $master_name]
  return $inst
}

# the net that a reference names, at a pin placed at location; cone cells are made on
# first use, tie cells once for each pin that needs one
set cone_nets [dict create]

proc reference_net {reference location} {
  global plan_cells cone_nets
  if {[lindex $reference 0] ne "cell"} {
    return [boundary_net $reference $location]
  }
  lassign $reference kind name pin
  if {![dict exists $plan_cells $name]} {
    error "eco: cell $name is not in the plan"
  }
  lassign [dict get $plan_cells $name] master targets connections
  if {[is_tie_master $master]} {
    set outputs [make_cell $name $master $connections $location]
  } else {
    if {![dict exists $cone_nets $name]} {
      dict set cone_nets $name [make_cell $name $master $connections [targets_location $targets]]
    }
    set outputs [dict get $cone_nets $name]
  }
  if {![dict exists $outputs $pin]} {
    error "eco: cell $name has no connected output $pin"
  }
  return [dict get $outputs $pin]
}

# a copy of a cone cell, each output on a new net and each input joined by reference;
# returns the output nets by pin (a full adder has two)
proc make_cell {name master connections location} {
  set block [ord::get_db_block]
  set number [incr ::cell_number]
  set inst [new_instance $master "eco1_cell_$number" $location]
  set outputs [dict create]
  foreach {pin reference} $connections {
    if {$reference eq "output"} {
      set net [odb::dbNet_create $block "eco1_net_${number}_$pin"]
      [$inst findITerm $pin] connect $net
      dict set outputs $pin $net
    }
  }
  if {[dict size $outputs] == 0} {
    error "eco: cell $name has no output"
  }
  foreach {pin reference} $connections {
    if {$reference ne "output"} {
      [$inst findITerm $pin] connect [reference_net $reference $location]
    }
  }
  return $outputs
}

# a pin of the database moved to a new net
proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# cells whose outputs drive nothing: release 1.0 holds a few already (IHP: 16 tie cells
# of the cfg port's side left by its flow), which the ECO leaves alone
proc dead_cells {} {
  set dead [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_core_cell $inst]} {
      continue
    }
    set outputs 0
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        set live 1
      }
    }
    if {$outputs > 0 && !$live} {
      dict set dead [$inst getName] 1
    }
  }
  return $dead
}

# cells that drive nothing any more, taken out until none is left; registers and
# clock gates are never taken out here, only reported; cells named in keep (a dict),
# dead before the ECO, stay
proc sweep_dead_cells {{keep {}}} {
  global removed_cells made_cells
  set made_names {}
  foreach entry $made_cells {
    lappend made_names [lindex $entry 0]
  }
  set block [ord::get_db_block]
  set round 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      if {![is_core_cell $inst] || [lsearch -exact $made_names [$inst getName]] >= 0} {
        continue
      }
      if {[dict exists $keep [$inst getName]]} {
        continue
      }
      set outputs 0
      set live 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set live 1
        }
      }
      if {$outputs > 0 && !$live} {
        if {[eco_is_boundary $inst]} {
          error "eco: register or clock gate [$inst getName] drives nothing"
        }
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} {
      break
    }
    incr round
    foreach inst $dead {
      lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
      set net_names {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          lappend net_names [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      # a net left with no pin and no port goes too
      foreach net_name [lsort -unique $net_names] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    puts "eco: sweep round $round took out [llength $dead] cells"
  }
}

# the next procedures are those of the release ECO stage (flow/stages/eco.tcl), which
# defines them in its own script: the released flow is left as it is, so they are repeated

# the pins of each signal net, with the cell, place and orientation behind each pin,
# so that a net whose pins changed or moved can be told from one that stayed
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] $master [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend items [list [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# cell, place and placement status of each instance
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $places
}

# cells that the repair left as they were are locked, so that legalisation moves
# only new and resized cells; the list of locked cells is returned
proc lock_unchanged_cells {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      continue
    }
    lassign [dict get $places $name] master location status
    if {$status ne "PLACED"} {
      continue
    }
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# wires of the nets whose pins changed or moved are taken out, so that the router
# routes them again; nets that the repair made are new and have none
proc destroy_changed_wires {before} {
  set after [net_pins]
  set changed 0
  set new 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $after $name]} {
      continue
    }
    if {![dict exists $before $name]} {
      incr new
      continue
    }
    if {[dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed nets rewired, $new new nets"
  return [expr {$changed + $new}]
}

# signal nets that join two or more pins and have no wire
proc count_unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      incr count
    }
  }
  return $count
}

proc count_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_core_cell $inst]} {
      incr count
    }
  }
  return $count
}

# the release's own cone of each target pin, as cells that feed nothing outside it: the
# cells that the ECO should take out once the pins have moved
proc exclusive_cone_size {targets} {
  global boundary
  set cone [dict create]
  set target_pins [dict create]
  set queue {}
  foreach target $targets {
    lassign $target base pin reference
    if {![dict exists $boundary $base]} {
      continue
    }
    set iterm [[dict get $boundary $base] findITerm $pin]
    dict set target_pins [$iterm getId] 1
    if {[$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  # every cell behind the target pins, up to registers, clock gates and ports
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[eco_is_boundary $inst] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  # cells with a load outside the cone stay, and so do the cells that feed them
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cone {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        set outside [expr {[llength [$net getBTerms]] > 0}]
        foreach load [$net getITerms] {
          if {[$load isOutputSignal] || [dict exists $target_pins [$load getId]]} {
            continue
          }
          if {![dict exists $cone [[$load getInst] getName]]} {
            set outside 1
          }
        }
        if {$outside} {
          dict unset cone $name
          set changed 1
          break
        }
      }
    }
  }
  return [dict size $cone]
}

# registers of the plan that the release lacks, each made at the place of the clock gate
# that clocks it; returns their base names
proc make_new_registers {} {
  global plan_registers boundary made_registers kit
  set made {}
  dict for {base entry} $plan_registers {
    if {[dict exists $boundary $base]} {
      continue
    }
    lassign $entry name master connections
    set clock [dict get $connections $kit(flop_clock_pin)]
    if {[lindex $clock 0] ne "reg"} {
      error "eco: the clock of new register $base is not a clock gate's output ($clock)"
    }
    set gate [dict get $boundary [lindex $clock 1]]
    set inst [new_instance $master $name [$gate getLocation]]
    dict set boundary $base $inst
    lappend made $base
    lappend made_registers $name
  }
  puts "eco: [llength $made] new registers"
  return $made
}

# nets of a clock gate's tree that drive registers
proc register_clock_nets {gate_net} {
  global kit
  set found {}
  foreach net [buffered_nets $gate_net] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $kit(flop_clock_pin) && [is_flop [$iterm getInst]]} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# a new register's clock, scan enable and reset pins; its data pin is a target and its
# scan input is stitched later
proc connect_new_registers {bases} {
  global plan_registers boundary kit kit_name eco_clock_leaf_fanout eco_clock_leaf_cell
  set by_clock [dict create]
  foreach base $bases {
    lassign [dict get $plan_registers $base] name master connections
    set inst [dict get $boundary $base]
    foreach {pin reference} $connections {
      if {$reference eq "output" || $pin in [list $kit(flop_data_pin) $kit(scan_input_pin)]} {
        continue
      }
      if {$pin eq $kit(flop_clock_pin)} {
        dict lappend by_clock $reference $inst
        continue
      }
      move_pin [$inst findITerm $pin] [reference_net $reference [$inst getLocation]]
    }
  }
  dict for {reference insts} $by_clock {
    lassign $reference kind gate_base pin
    set gate_net [[[dict get $boundary $gate_base] findITerm $pin] getNet]
    set sink_nets [register_clock_nets $gate_net]
    if {[llength $sink_nets] == 0} {
      error "eco: clock gate $gate_base drives no register"
    }
    set limit $eco_clock_leaf_fanout($kit_name)
    # leaf buffers like the tree's own, fed where its leaves are fed, each driving at most
    # the limit, over registers taken in order of place
    set placed {}
    foreach inst $insts {
      lappend placed [list $inst {*}[$inst getLocation]]
    }
    set placed [lsort -integer -index 1 $placed]
    for {set first 0} {$first < [llength $placed]} {incr first $limit} {
      set group [lrange $placed $first [expr {$first + $limit - 1}]]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      # a leaf buffer of the tree is copied and fed as it is fed; where the gate drives its
      # registers itself (ASAP7), the kit's leaf cell is fed from the gate's output, so
      # that the gate sees one more input rather than the new registers' clock pins
      set leaf [nearest_net $sink_nets $location]
      set template [net_driver $leaf]
      if {$template ne "" && [is_buffer_master [[[$template getInst] getMaster] getName]]} {
        set template_inst [$template getInst]
        set feed [[$template_inst findITerm $kit(buffer_input_pin)] getNet]
        set leaf_master [[$template_inst getMaster] getName]
      } else {
        set feed $leaf
        set leaf_master $eco_clock_leaf_cell($kit_name)
      }
      set number [incr ::cell_number]
      set buffer [new_instance $leaf_master "eco1_clkbuf_$number" $location]
      set net [odb::dbNet_create [ord::get_db_block] "eco1_clknet_$number"]
      $net setSigType CLOCK
      [$buffer findITerm $kit(buffer_input_pin)] connect $feed
      [$buffer findITerm $kit(buffer_output_pin)] connect $net
      foreach entry $group {
        [[lindex $entry 0] findITerm $kit(flop_clock_pin)] connect $net
      }
    }
  }
}

# cells, moves and nets of the ECO, against the places before it
proc write_eco_report {file foretold_removed places_before} {
  global made_cells made_registers removed_cells pins_before cells_before
  set block [ord::get_db_block]
  set moved {}
  set resized {}
  dict for {name entry} $places_before {
    lassign $entry master location status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
    if {[$inst getLocation] ne $location} {
      lappend moved $name
    }
  }
  # every core cell that the release lacks: the cone's copies, new registers, ties, clock
  # and port buffers, and the repair's buffers
  set added {}
  foreach inst [$block getInsts] {
    if {[is_core_cell $inst] && ![dict exists $places_before [$inst getName]]} {
      lappend added [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  set pins_after [net_pins]
  set rerouted 0
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      incr rerouted
    }
  }
  set report [open $file w]
  puts $report "# written by eco/flow/apply.tcl"
  puts $report "cells_before $cells_before"
  puts $report "cells_after [count_cells]"
  puts $report "cells_added [llength $added]"
  puts $report "cells_made_from_plan [llength $made_cells]"
  puts $report "registers_made [llength $made_registers]"
  puts $report "cells_removed [llength $removed_cells]"
  puts $report "cells_removed_foretold $foretold_removed"
  puts $report "cells_resized [llength $resized]"
  puts $report "cells_moved [llength $moved]"
  puts $report "nets_with_changed_pins $rerouted"
  foreach entry $added {
    puts $report "added [lindex $entry 0] [lindex $entry 1]"
  }
  foreach entry $removed_cells {
    puts $report "removed [lindex $entry 0] [lindex $entry 1]"
  }
  foreach name $resized {
    puts $report "resized $name"
  }
  foreach name $moved {
    puts $report "moved $name"
  }
  close $report
}

# hold pads on the ends of the ECO's own cells that the repair leaves under their margin:
# a buffer before each such end, next to it, pass after pass. Paths from input ports
# are padded to a margin of their own, as the release's clock stage pads them (sign-off
# has read their hold up to 15 ps worse than the flow). Ends of release 1.0's cells are
# never padded here
proc pad_new_hold_ends {places_before margin port_margin cell passes} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {max($margin, $port_margin)}]]
    set padded 0
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set iterm [$block findITerm [get_full_name $pin]]
      set inst [$iterm getInst]
      set start [get_property $path startpoint]
      set from_port [get_property $start is_port]
      # an end of the ECO: its cell is new, or the path starts at a new register (a
      # release register's scan input that a new register now drives)
      set new_start 0
      if {!$from_port} {
        set start_iterm [$block findITerm [get_full_name $start]]
        if {$start_iterm ne "NULL" && ![dict exists $places_before [[$start_iterm getInst] getName]]} {
          set new_start 1
        }
      }
      if {[dict exists $places_before [$inst getName]] && !$new_start} {
        continue
      }
      set slack [get_property $path slack]
      if {(!$from_port && $slack >= $margin) || ($from_port && $slack >= $port_margin)} {
        continue
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco1_hold_pad \
        -net_name eco1_hold_pad_net -location [list [microns $x] [microns $y]]
      incr padded
    }
    puts "eco: hold pads pass $pass, $padded ends padded"
    incr total $padded
    if {$padded == 0} {
      break
    }
  }
  return $total
}

# release 1.0's cells back to their places: the repair legalises the cells that it
# inserts and may shift a neighbour by a few sites (three cells in run eco1-a5), which
# the ECO must not do; the new cells are then legalised around them
proc restore_release_places {places_before} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name entry} $places_before {
    lassign $entry master location status
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[$inst getLocation] ne $location} {
      lassign $location x y
      $inst setLocation $x $y
      incr restored
    }
  }
  puts "eco: $restored cells of the release put back to their places"
  return $restored
}

# the release's fill cells, each as {name master x y orient}, taken before the ECO
# removes them: fill goes back where the ECO left the sites free, so that the layout
# changes only where new cells stand (a fill made anew changed the fill cells of every
# row that a new cell entered, and the static drop that sign-off computes moved with
# the cells' supply pins: working build)
proc fill_places {} {
  global kit
  set fills {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $kit(fill_cells) $master] < 0} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend fills [list [$inst getName] $master $x $y [$inst getOrient]]
  }
  return $fills
}

# the release's fill cells put back on sites that no cell now takes, then new fill in
# the gaps left; returns the number put back
proc restore_fill {fills prefix} {
  global kit
  set block [ord::get_db_block]
  set db [ord::get_db]
  # the cells of each row, by their left edge, as sorted lists of {x_min x_max}
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set starts [dict create]
  set spans [dict create]
  dict for {y list} $rows {
    set sorted [lsort -integer -index 0 $list]
    dict set spans $y $sorted
    set xs {}
    foreach span $sorted {
      lappend xs [lindex $span 0]
    }
    dict set starts $y $xs
  }
  set restored 0
  foreach fill $fills {
    lassign $fill name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    # the last cell of the row that starts left of the fill's right edge is the only
    # one that can overlap it, as the cells of a row do not overlap each other
    if {[dict exists $starts $y]} {
      set index [lsearch -sorted -integer -bisect [dict get $starts $y] [expr {$x_max - 1}]]
      if {$index >= 0 && [lindex [dict get $spans $y] $index 1] > $x} {
        continue
      }
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement -prefix $prefix $kit(fill_cells)
  puts "eco: [llength $fills] fill cells of the release, $restored put back, the gaps filled anew"
  return $restored
}
