# release 1.5: the procedures that place listed clock gates before the tree, copied as they are
# from release 1.4's clock file (flow/ihp_lp/clock.tcl), whose tree procedure is IHP's; read
# by flow/asap7_lp/clock.tcl

# the listed gates, each moved to the nearest legal site of its point, then fixed
# (FIRM); legalisation then moves the cells that overlap it. The record gives each gate's
# place before and after. A listed name that is no clock gate of the kit stops the stage
proc place_listed_clock_gates {list_file record_file} {
  global kit
  set block [ord::get_db_block]
  set record [open $record_file w]
  puts $record "# clock gates placed by the list $list_file (um): name master x0 y0 -> x y"
  set entries {}
  if {[file exists $list_file]} {
    set handle [open $list_file]
    while {[gets $handle line] >= 0} {
      set line [string trim [lindex [split $line "#"] 0]]
      if {$line eq ""} {
        continue
      }
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] != 3} {
        error "clock: unread line in $list_file: $line"
      }
      lappend entries $words
    }
    close $handle
  } else {
    error "clock: no list of clock gate places $list_file"
  }
  set moved 0
  foreach entry $entries {
    lassign $entry name x y
    # the database escapes a bus bit's brackets (g_entry\[3\]); the list may write
    # the name either way
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
      set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    }
    if {$inst eq "NULL" || $inst eq ""} {
      error "clock: listed clock gate $name is not in the design"
    }
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $kit(clock_gate_masters) $master] < 0} {
      error "clock: listed instance $name is a $master, not a clock gate"
    }
    lassign [$inst getLocation] x0 y0
    lassign [nearest_legal_site [dbu $x] [dbu $y] [[$inst getMaster] getWidth]] sx sy orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus FIRM
    puts $record [format "%s %s %.3f %.3f -> %.3f %.3f" $name $master \
      [microns $x0] [microns $y0] [microns $sx] [microns $sy]]
    incr moved
  }
  close $record
  if {$moved > 0} {
    detailed_placement
    check_placement -verbose
  }
  puts "clock: $moved listed clock gates placed and fixed"
  return $moved
}

# the site of the core's rows nearest (x, y), in database units, at which a cell of the
# given width fits inside its row: {x y orient}
proc nearest_legal_site {x y width} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set row_y [$box yMin]
    set sx [expr {[$box xMin] + int(round(double($x - [$box xMin]) / $step)) * $step}]
    set sx [expr {max([$box xMin], min($sx, [$box xMax] - $width))}]
    set distance [expr {abs($sx - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $sx $row_y [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "clock: the design has no rows"
  }
  return [lrange $best 1 3]
}
