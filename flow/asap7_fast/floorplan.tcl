# dsp_core_asap7_fast: the floorplan of the 983.04 MHz macro, so that the grade drops into
# its place in the chip (Floorplan and clocking, section 10). The release's floorplan file
# (flow/asap7/floorplan.tcl) runs as it is, with two things held to release 1.0's:
#   1. the outline: the release sizes it from the netlist's cell area, which differs in
#      the grade's netlist; here it is release 1.0's die and core, 119.475 x 79.650 um
#      with four rows of margin (287 rows of 2,172 sites);
#   2. every signal pin and the pass-through fences: the release's plan places them from
#      the units' areas; here they are taken back from release 1.0's floorplan DEF, whose
#      pins are those of the release's abstract (pins do not move after the floorplan).
# The taps, bands and the rest are the release's commands, and so is the supply grid but in
# the pass-through columns (below), so the supply pins come out the same; the hand-off
# comparison checks all pins against release 1.0's.

# release 1.0's outline, as its floorplan report gives it (die and core in um)
set release_outline [dict create \
  die {0 0 119.475 79.650} \
  core {1.080 1.080 118.368 78.570} \
  rows 287 sites 2172]

# the release's sizing of the outline gives way to release 1.0's outline; the rest of
# the returned record (utilisation) is worked out for the grade's cell area
proc outline_for_area {cell_area utilisation aspect margin_rows} {
  global release_outline
  lassign [dict get $release_outline core] x0 y0 x1 y1
  set outline $release_outline
  set achieved [expr {$cell_area / (($x1 - $x0) * ($y1 - $y0))}]
  dict set outline utilisation $achieved
  dict set outline error [expr {abs($achieved - $utilisation)}]
  puts [format "floorplan: release 1.0's outline, %.2f%% starting utilisation of the core" [expr {100.0 * $achieved}]]
  return $outline
}

# the signal pins and fences of a DEF: pins as {name layer x0 y0 x1 y1} in database
# units, the box placed at the pin's origin (every pin of the release has orientation N),
# and fences as {name x0 y0 x1 y1}
proc release_pins_and_fences {def_file} {
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  set pins {}
  set fences {}
  set section ""
  set name ""
  set signal 0
  set box {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(PINS|REGIONS) } $line -> section]} {
      continue
    }
    if {[regexp {^END (PINS|REGIONS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "REGIONS"} {
      if {[regexp {^- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ TYPE FENCE} $line -> region x0 y0 x1 y1]} {
        lappend fences [list $region $x0 $y0 $x1 $y1]
      } elseif {$line ne ""} {
        error "floorplan: unread region line in $def_file: $line"
      }
      continue
    }
    if {$section ne "PINS"} {
      continue
    }
    if {[regexp {^- (\S+) \+ NET} $line -> name]} {
      set signal [regexp {USE SIGNAL} $line]
      set box {}
      continue
    }
    if {!$signal} {
      continue
    }
    if {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      if {$box ne ""} {
        error "floorplan: pin $name has more than one shape in $def_file"
      }
      set box [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
      if {$orient ne "N" || $box eq ""} {
        error "floorplan: pin $name of $def_file is not a single shape facing N"
      }
      lassign $box layer x0 y0 x1 y1
      lappend pins [list [string map {\\ ""} $name] $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      set signal 0
    }
  }
  return [list $pins $fences]
}

# each signal pin of the design is given the shape of the same pin in the DEF; a pin
# that is missing on either side stops the floorplan
proc restore_pins {pins} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set restored 0
  foreach pin $pins {
    lassign $pin name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "floorplan: release 1.0's pin $name is not a port of the grade"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    incr restored
  }
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      incr signal_ports
    }
  }
  if {$restored != $signal_ports} {
    error "floorplan: $restored pins taken from release 1.0 for $signal_ports signal ports"
  }
  puts "floorplan: $restored signal pins placed as in release 1.0"
}

# each fence of the DEF replaces the region of the same name: the region and its group are
# made again by the release's procedure, with the group's cells and the DEF's box (the
# database keeps a region's box fixed once made)
proc restore_fences {fences} {
  set block [ord::get_db_block]
  if {[llength $fences] != [llength [$block getRegions]]} {
    error "floorplan: [llength $fences] fences in release 1.0 for [llength [$block getRegions]] regions"
  }
  foreach fence $fences {
    lassign $fence name x0 y0 x1 y1
    set group [$block findGroup $name]
    if {$group eq "NULL" || $group eq ""} {
      error "floorplan: release 1.0's fence $name is not a group of the grade"
    }
    set region [$group getRegion]
    set members [$group getInsts]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    guide_region $name [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]] $members
  }
}

# the supply grid of the pass-through columns: every rail there joins every M9 strap of its
# net that crosses the column, as on the low-power levels (r14/flow/pass_grid.tcl, whose
# thin_via_stacks takes the place of the library's). The sample bus's flops and their hold
# buffers switch in every cycle at the die's west and east edges, where thinned rails run
# on to their second strap: the grade's worst VSS point in release 1.7, 1.2336%, was a hold
# buffer of the west column on such a rail (runs/r18.rst). The kept boxes are release 1.0's
# fences, from the DEF that the grade takes its pins and fences from, widened by 3.24 um
set pass_grid_stacks 1
set pass_grid_halo 3.24
source [file join [file dirname $flow_root] r14 flow pass_grid.tcl]

# the release's floorplan, then release 1.0's pins and fences
source $flow_root/asap7/floorplan.tcl
lassign [release_pins_and_fences [flow_setting RELEASE_FLOORPLAN_DEF]] release_pins release_fences
restore_pins $release_pins
restore_fences $release_fences
