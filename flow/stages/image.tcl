# picture of a stage, drawn by OpenROAD from the stage's DEF (it cannot read the layout tool's database)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and signal wires only: the supply grid would hide them, and without a window
# the display cannot be set, so its wires are taken out of this copy
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
