source [file dirname [file dirname [file normalize [info script]]]]/lib/load.tcl

# the physical views of the kit, then the routed database
global kit
read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
  read_lef $lef
}
read_db [flow_setting PREVIOUS]

# every layer that the block uses is blocked over the whole die, so that the top routes
# over the block only on layers that the block leaves free
write_abstract_lef -bloat_occupied_layers $results/dsp_core.lef

# layers of the pins, for the log
set layers [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
}
puts "abstract: pin shapes by layer $layers"
