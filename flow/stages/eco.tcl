source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl
source $flow_root/lib/extraction.tcl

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

# the views, then the cut resistances of the technology LEF, then the routed database
read_kit_views
set lef_cut_resistances [cut_resistances]
read_db [flow_setting PREVIOUS]
read_timing_setup [flow_setting SDC] 1
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)

# margins of the kit's round
source $flow_root/$kit_name/eco.tcl

# timing of the routed layout on its extracted wires, extracted as sign-off extracts
restore_cut_resistances $lef_cut_resistances
read_extracted_wires $results/before.spef [dict get $extraction_capacitance_scale $kit_name]
file mkdir $reports/before
report_stage_timing $reports/before $loops
puts "eco: [count_cells] cells before the repair"

# fill comes out first, so that new and resized cells have sites to take
remove_fillers
global_route -start_incremental
set pins_before [net_pins]
set places_before [cell_places]

# repairs on the extracted wires: limits, then setup at the slow corner, then hold
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# the repair may take out a port's buffer where the path gains by it; each port that
# switches gets one again
buffer_bare_ports $kit(scan_out_buffer)
puts "eco: [count_cells] cells after the repair"

# legalise new and resized cells only
set locked [lock_unchanged_cells $places_before]
detailed_placement
unlock_cells $locked
check_placement -verbose

# route again what changed, and the nets whose wires the repair itself took out
# (GRT-1347), which keep their pins and are found by having no wire
set touched [destroy_changed_wires $pins_before]
global_route -end_incremental
set unwired [count_unwired_nets]
puts "eco: $unwired nets without wires after the repair"
if {$touched > 0 || $unwired > 0} {
  lassign [split $kit(signal_layers) -] bottom top
  detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -output_drc $reports/route_drc.rpt \
    -verbose 0
}

# fill again
filler_placement $kit(fill_cells)
global_connect
check_placement -verbose

# the database and its DEF are written before extraction, which drops the router's patches
save_stage $results

report_port_buffers $reports/port_buffers.txt

# timing of the repaired layout on its extracted wires
read_extracted_wires $results/dsp_core.spef [dict get $extraction_capacitance_scale $kit_name]
report_stage_timing $reports $loops
