# release 1.3: the base's floorplan is release 1.0's, so that the base drops into its
# (release 1.7's bases of dsp_core_asap7 and dsp_core_ihp use this file too, r17/r17.mk)
# place in the chip (Floorplan and clocking, section 11). The kit's release floorplan file
# (flow/<kit>/floorplan.tcl) runs as it is, with two things held to release 1.0's, as
# the speed grade does (flow/asap7_fast/floorplan.tcl, whose procedures for pins and
# fences are repeated here for both kits):
#   1. the outline: the release sizes it from the netlist's cell area, which differs in
#      the base's netlist; here it is release 1.0's die and rows, read from release
#      1.0's floorplan DEF (RELEASE_FLOORPLAN_DEF);
#   2. every signal pin and the pass-through fences, taken back from that DEF.
# The supply grid, taps, bands and the rest are the release's commands, so the supply
# pins come out the same; the hand-off comparison checks all pins against release 1.0's.

# release 1.0's die and core (um) and its row and site counts, from the DEF's DIEAREA
# and ROW lines; every row has the same origin in x and the same count of sites
proc release_outline_of {def_file} {
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  set units ""
  set die ""
  set rows 0
  set row_x0 ""
  set row_y0 ""
  set row_y1 ""
  set sites ""
  foreach line [split $text "\n"] {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      continue
    }
    if {[regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $line -> site x y count step]} {
      if {$row_x0 eq ""} {
        set row_x0 $x
        set sites $count
        set site_step $step
      } elseif {$x != $row_x0 || $count != $sites} {
        error "floorplan: release 1.0's rows differ in origin or length: $line"
      }
      if {$row_y0 eq "" || $y < $row_y0} {
        set row_y0 $y
      }
      if {$row_y1 eq "" || $y > $row_y1} {
        set row_y1 $y
      }
      incr rows
    }
  }
  if {$units eq "" || $die eq "" || $rows == 0} {
    error "floorplan: no units, die or rows in $def_file"
  }
  set row_height [[find_site $::kit(site)] getHeight]
  set core [list $row_x0 $row_y0 [expr {$row_x0 + $sites * $site_step}] [expr {$row_y1 + $row_height}]]
  set die_um {}
  foreach value $die {
    lappend die_um [expr {double($value) / $units}]
  }
  set core_um {}
  foreach value $core {
    lappend core_um [expr {double($value) / $units}]
  }
  return [dict create die $die_um core $core_um rows $rows sites $sites]
}

# the release's sizing of the outline gives way to release 1.0's outline; the rest of
# the returned record (utilisation) is worked out for the base's cell area
proc outline_for_area {cell_area utilisation aspect margin_rows} {
  set outline [release_outline_of [flow_setting RELEASE_FLOORPLAN_DEF]]
  lassign [dict get $outline core] x0 y0 x1 y1
  set achieved [expr {$cell_area / (($x1 - $x0) * ($y1 - $y0))}]
  dict set outline utilisation $achieved
  dict set outline error [expr {abs($achieved - $utilisation)}]
  puts [format "floorplan: release 1.0's outline (die %s, core %s), %.2f%% starting utilisation of the core" \
    [dict get $outline die] [dict get $outline core] [expr {100.0 * $achieved}]]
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
      error "floorplan: release 1.0's pin $name is not a port of the base"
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
      error "floorplan: release 1.0's fence $name is not a group of the base"
    }
    set region [$group getRegion]
    set members [$group getInsts]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    guide_region $name [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]] $members
  }
}


# the kit's release floorplan, then release 1.0's pins and fences
set release_kit [string map {_r13 ""} $kit_name]
source $flow_root/$release_kit/floorplan.tcl
lassign [release_pins_and_fences [flow_setting RELEASE_FLOORPLAN_DEF]] release_pins release_fences
restore_pins $release_pins
restore_fences $release_fences
