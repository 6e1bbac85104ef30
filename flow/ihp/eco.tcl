# edits of an ECO round, each a list of an instance and the cell it becomes
set eco_swaps {}

# fill comes out first, so that the edits have sites to move into
remove_fillers

foreach {name cell} $eco_swaps {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $cell]
}
puts "eco: [expr {[llength $eco_swaps] / 2}] cells changed"

# legalise what moved, then fill again; routing of the touched nets follows in a later round
detailed_placement
filler_placement $kit(fill_cells)
check_placement -verbose
