source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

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

# extraction of the routed wires, read by the timer at each corner. The kit has one set
# of rules; each corner's file is that extraction with its capacitance unit scaled by
# the corner's factor, as the kit's parasitic corners are
proc read_extracted_wires {file} {
  global kit
  global eco_capacitance_scale
  if {![info exists ::eco_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_corner_defined 1
  }
  extract_parasitics -ext_model_file $kit(rcx_rules)
  write_spef $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  foreach {corner scale} $eco_capacitance_scale {
    set corner_file [file rootname $file]_$corner.spef
    set corner_text $text
    if {[regsub {\*C_UNIT 1 PF} $corner_text "*C_UNIT $scale PF" corner_text] != 1} {
      error "eco: no capacitance unit of 1 PF in $file"
    }
    set channel [open $corner_file w]
    puts -nonewline $channel $corner_text
    close $channel
    read_spef -corner $corner $corner_file
  }
}

# resistance of each cut layer of the technology
proc cut_resistances {} {
  set resistances [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set resistances [$layer getName] [$layer getResistance]
    }
  }
  return $resistances
}

# cut layers take the technology LEF's resistance where it gives one: on IHP the
# platform's wire values set the database's cuts ten times below the LEF's (2 ohms
# against 20 for Via1 to Via4), which the extraction would otherwise take
proc restore_cut_resistances {resistances} {
  set tech [ord::get_db_tech]
  dict for {name ohms} $resistances {
    if {$ohms > 0} {
      [$tech findLayer $name] setResistance $ohms
    }
  }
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

# timing of the routed layout on its extracted wires
restore_cut_resistances $lef_cut_resistances
read_extracted_wires $results/before.spef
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
puts "eco: [count_cells] cells after the repair"

# legalise new and resized cells only
set locked [lock_unchanged_cells $places_before]
detailed_placement
unlock_cells $locked
check_placement -verbose

# route again what changed
set touched [destroy_changed_wires $pins_before]
global_route -end_incremental
if {$touched > 0} {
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

# timing of the repaired layout on its extracted wires
read_extracted_wires $results/dsp_core.spef
report_stage_timing $reports $loops
