# release 1.4: an ECO round on a routed database of dsp_core_ihp_lp, for the level's power
# recovery stage (r14/flow/recover.tcl) and the spare gate's dry run
# (r14/flow/spare_use.tcl). The procedures up to eco_route_changes are the release's ECO
# stage's (flow/stages/eco.tcl), copied here as they are, since that file runs its stage
# when sourced; eco_route_changes is that stage's round after its repairs ('signoff help
# closing', ECOs): new and resized cells legalised with the others locked, the wires of
# the nets whose pins changed or moved taken out, the incremental global route ended,
# detailed routing, fill again.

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

# the round after the edits: legalise new, resized and moved cells alone, route again
# what changed and the nets that have no wire, fill again. The caller has removed the
# fill, started the incremental global route and taken net_pins and cell_places before
# its edits. Returns the count of nets whose pins changed or moved (their wires were
# taken out); the nets without wires, which the router draws too, are printed
proc eco_route_changes {pins_before places_before reports} {
  global kit
  set locked [lock_unchanged_cells $places_before]
  detailed_placement
  unlock_cells $locked
  check_placement -verbose

  set touched [destroy_changed_wires $pins_before]
  global_route -end_incremental
  set unwired [count_unwired_nets]
  puts "eco: $unwired nets without wires after the edits"
  if {$touched > 0 || $unwired > 0} {
    lassign [split $kit(signal_layers) -] bottom top
    detailed_route \
      -bottom_routing_layer $bottom \
      -top_routing_layer $top \
      -output_drc $reports/route_drc.rpt \
      -verbose 0
  }

  filler_placement $kit(fill_cells)
  global_connect
  check_placement -verbose
  return $touched
}
