# release 1.4: spare cells and the revision ties of the low-power base dsp_core_ihp_lp,
# release 1.3's procedures (r13/flow/spares.tcl; Floorplan and clocking, section 11) with
# one addition to the island: a clock gate of its own (Architecture plan, section 10,
# means for the frozen cycles). Where the plan lists one (role clockgate), the island's
# two spare flops are clocked through it: its CLK is a sink of the clk net, its scan
# enable is on the scan enable net, so that in shift the chains still shift through the
# flops, and its GATE is on the tie-low of a tie pair of its own (roles gatelo and
# gatehi), so that it is closed in function and a metal change alone opens it by moving
# GATE to the pair's tie-high. The gate and its tie pair are named
# spare_<island>_clockgate0, spare_<island>_gatelo0 and spare_<island>_gatehi0, the gated
# clock net spare_<island>_gclk.
# Procedures of the level's placement stage (r14/flow/place.tcl):
#   read_spare_plan      the level's plan file (flow/ihp_lp/spares.plan)
#   insert_spare_islands islands on the plan's grid, after the first global placement
#   place_revision_ties  the 16 revision ties side by side beside the read mux
#   hold_revision_ties   the revision ties and their nets kept from tie repair
# Every cell that these procedures place is put on legal sites at once and given the
# status FIRM, so that global placement works round it and legalisation leaves it.

# the plan: lines of words, '#' starts a comment
#   pitch <dx> <dy>, origin <x> <y> (um), reach <um>, tie_fanout <n>,
#   island_rows <n> (rows an island spans), island_width <um> (its width at most, but
#   for a cell that starts a row), cell <role> <master> <count>
proc read_spare_plan {file_name} {
  set handle [open $file_name]
  set plan [dict create cells {}]
  while {[gets $handle line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    switch $key {
      pitch - origin {
        dict set plan $key [lrange $words 1 2]
      }
      reach - tie_fanout - island_rows - island_width {
        dict set plan $key [lindex $words 1]
      }
      gate_enable {
        # the net that holds the island gates' GATE pins in function, in place of the
        # gate's own tie-low (see the island clock gate below)
        dict set plan $key [lindex $words 1]
      }
      cell {
        lassign $words - role master count
        if {[lsearch -exact {gate flop tie tiehi diode clockgate gatelo gatehi} $role] < 0} {
          error "spares: unknown role $role in $file_name"
        }
        dict lappend plan cells [list $role $master $count]
      }
      default {
        error "spares: unread line in $file_name: $line"
      }
    }
  }
  close $handle
  foreach key {pitch origin reach tie_fanout island_rows island_width cells} {
    if {![dict exists $plan $key]} {
      error "spares: $file_name has no $key"
    }
  }
  # an island's clock gate comes with its own tie pair, one cell of each role, and gates
  # the flops' clock: the three roles come together, one cell each, with flops
  set counts [dict create clockgate 0 gatelo 0 gatehi 0 flop 0]
  foreach entry [dict get $plan cells] {
    lassign $entry role master count
    if {[dict exists $counts $role]} {
      dict incr counts $role $count
    }
  }
  set gated [dict get $counts clockgate]
  if {$gated != 0 || [dict get $counts gatelo] != 0 || [dict get $counts gatehi] != 0} {
    if {$gated != 1 || [dict get $counts gatelo] != 1 || [dict get $counts gatehi] != 1} {
      error "spares: $file_name must list one clockgate, one gatelo and one gatehi cell, or none"
    }
    if {[dict get $counts flop] == 0} {
      error "spares: $file_name lists an island clock gate but no flop for it to clock"
    }
  }
  return $plan
}

# the boxes in database units of every cell that is fixed already (taps, earlier spares)
# and of the fences, which spares stay out of
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# the rows of the core, lowest first, as {y x0 x1 site_width orient}
proc core_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] $site_width [$row getOrient]]
  }
  return [lsort -integer -index 0 $rows]
}

# places the instances one after another on legal sites, from the point (x, y) in
# database units, in the given number of rows from the first row at or above y, each row
# filled from x to the east up to the width limit; a cell goes past any obstacle. Returns
# the box of the placed cells
proc pack_cells {instances x y row_count width_limit obstacles} {
  set rows [core_rows]
  set first -1
  for {set index 0} {$index < [llength $rows]} {incr index} {
    if {[lindex $rows $index 0] >= $y} {
      set first $index
      break
    }
  }
  if {$first < 0 || $first + $row_count > [llength $rows]} {
    error "spares: no $row_count rows above y $y"
  }
  set queue $instances
  set box {}
  for {set index $first} {$index < $first + $row_count && [llength $queue] > 0} {incr index} {
    lassign [lindex $rows $index] row_y row_x0 row_x1 site_width orient
    # start on the site grid at or east of x; a row takes cells up to the width limit
    set cursor [expr {$row_x0 + int(ceil(double($x - $row_x0) / $site_width)) * $site_width}]
    set limit [expr {$cursor + $width_limit}]
    set placed_in_row 0
    while {[llength $queue] > 0} {
      set inst [lindex $queue 0]
      set master [$inst getMaster]
      set width [$master getWidth]
      set height [$master getHeight]
      set cell_box [list $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + $height}]]
      if {[lindex $cell_box 2] > $row_x1} {
        error "spares: row at y $row_y is full for [$inst getName]"
      }
      if {[lindex $cell_box 2] > $limit && $placed_in_row > 0} {
        break
      }
      set blocked 0
      foreach obstacle $obstacles {
        if {[boxes_overlap $cell_box $obstacle]} {
          set blocked 1
          set cursor [expr {$row_x0 + int(ceil(double([lindex $obstacle 2] - $row_x0) / $site_width)) * $site_width}]
          break
        }
      }
      if {$blocked} {
        continue
      }
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      lappend obstacles $cell_box
      if {$box eq ""} {
        set box $cell_box
      } else {
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($bx0, [lindex $cell_box 0])}] [expr {min($by0, $row_y)}] \
          [expr {max($bx1, [lindex $cell_box 2])}] [expr {max($by1, [lindex $cell_box 3])}]]
      }
      set queue [lrange $queue 1 end]
      set cursor [expr {$cursor + $width}]
      incr placed_in_row
    }
  }
  if {[llength $queue] > 0} {
    error "spares: [llength $queue] cells found no site near $x $y"
  }
  return [list $box $obstacles]
}

proc find_master_or_fail {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "spares: no master $name"
  }
  return $master
}

# the input pins of a master that carry signals (not supply, not clock)
proc signal_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# islands on the plan's grid over the core, each with the plan's mix. Gates and ties are
# dont_touch, with their nets; flops are not: they are clocked from the clk net, or from
# the island's clock gate where the plan lists one, their scan enable on the scan enable
# net, their data input on a tie, and the stitch puts them in the chains. The island's
# clock gate is not dont_touch either, so that the tree builder can join its clock pin to
# the tree; its tie pair and their nets are. A tie cell feeds at most tie_fanout inputs.
# The record lists each island's box and its cells (um)
proc insert_spare_islands {plan record_file} {
  global kit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get $plan pitch] pitch_x pitch_y
  lassign [dict get $plan origin] origin_x origin_y
  set fanout [dict get $plan tie_fanout]
  set island_rows [dict get $plan island_rows]

  set core [$block getCoreArea]
  set columns [expr {int(floor(([microns [$core xMax]] - $origin_x) / $pitch_x)) + 1}]
  set grid_rows [expr {int(floor(([microns [$core yMax]] - $origin_y) / $pitch_y)) + 1}]

  # the tie masters and pins of the kit: tie-low for data, tie-high for resets
  lassign [split [lindex $kit(tie_cells) 0] /] tie_high_master tie_high_pin
  lassign [split [lindex $kit(tie_cells) 1] /] tie_low_master tie_low_pin

  set clock_net [[$block findBTerm $kit(core_clock)] getNet]
  set enable_net [[$block findBTerm $kit(scan_enable_port)] getNet]
  if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spares: no clk or scan enable net"
  }

  set obstacles [spare_obstacles]
  set record [open $record_file w]
  puts $record "# spare islands and cells of the base (r13/flow/spares.tcl); um"
  set total 0
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set island "c${column}r${row}"
      set x [expr {$origin_x + $column * $pitch_x}]
      set y [expr {$origin_y + $row * $pitch_y}]
      if {$x >= [microns [$core xMax]] || $y >= [microns [$core yMax]]} {
        continue
      }

      # the island's cells, by role
      set gates {}
      set flops {}
      set diodes {}
      set clock_gates {}
      set gate_ties {}
      set cells {}
      set counter [dict create gate 0 flop 0 diode 0 clockgate 0 gatelo 0 gatehi 0]
      foreach entry [dict get $plan cells] {
        lassign $entry role master_name count
        if {$role in {tie tiehi}} {
          continue
        }
        set master [find_master_or_fail $master_name]
        for {set k 0} {$k < $count} {incr k} {
          set index [dict get $counter $role]
          dict incr counter $role
          set inst [odb::dbInst_create $block $master "spare_${island}_${role}${index}"]
          lappend cells [list $inst $role]
          switch $role {
            gate {lappend gates $inst}
            flop {lappend flops $inst}
            diode {lappend diodes $inst}
            clockgate {lappend clock_gates $inst}
            gatelo - gatehi {lappend gate_ties [list $role $inst]}
          }
        }
      }

      # tie-low cells for the gates' inputs and the flops' data inputs, fanout bounded
      set tied_pins {}
      foreach inst $gates {
        foreach pin [signal_input_pins [$inst getMaster]] {
          lappend tied_pins [$inst findITerm $pin]
        }
      }
      foreach inst $flops {
        lappend tied_pins [$inst findITerm $kit(flop_data_pin)]
      }
      set ties {}
      set tie_index 0
      for {set first 0} {$first < [llength $tied_pins]} {incr first $fanout} {
        set tie [odb::dbInst_create $block [find_master_or_fail $tie_low_master] "spare_${island}_tie${tie_index}"]
        set net [odb::dbNet_create $block "spare_${island}_tie${tie_index}_net"]
        [$tie findITerm $tie_low_pin] connect $net
        foreach iterm [lrange $tied_pins $first [expr {$first + $fanout - 1}]] {
          $iterm connect $net
        }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        lappend ties $tie
        lappend cells [list $tie tie]
        incr tie_index
      }

      # flops with a reset pin (IHP) take a tie-high of their own on it
      set reset_pins {}
      foreach inst $flops {
        set reset [$inst findITerm RESET_B]
        if {$reset ne "NULL" && $reset ne ""} {
          lappend reset_pins $reset
        }
      }
      if {[llength $reset_pins] > 0} {
        set tie [odb::dbInst_create $block [find_master_or_fail $tie_high_master] "spare_${island}_tie${tie_index}"]
        set net [odb::dbNet_create $block "spare_${island}_tie${tie_index}_net"]
        [$tie findITerm $tie_high_pin] connect $net
        foreach iterm $reset_pins {
          $iterm connect $net
        }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        lappend ties $tie
        lappend cells [list $tie tiehi]
        incr tie_index
      }

      # the island's clock gate, where the plan lists one: CLK on the clk net, its scan
      # enable on the scan enable net, GATE on the tie-low of its own pair, the pair's
      # tie-high driving a net of its own with no load, which a metal change moves GATE
      # to; GCLK drives the island's flops' clocks
      # With the plan's gate_enable, GATE is on that net instead (release 1.4: the core's
      # retimed reset rst, high only in reset): sign-off's timer takes a gate whose GATE is
      # on a tie-low as never opening, in shift too, and leaves the spare flops untimed
      # (run record "Release 1.4", spare gate), while a GATE on a net that switches keeps
      # them clocked in both modes. The pair's two ties then drive nets of their own with
      # no load, and a metal change that uses a spare flop moves GATE to the tie-high.
      set flop_clock_net $clock_net
      set gate_enable_net ""
      if {[dict exists $plan gate_enable]} {
        set gate_enable_net [$block findNet [dict get $plan gate_enable]]
        if {$gate_enable_net eq "NULL" || $gate_enable_net eq ""} {
          error "spares: no net [dict get $plan gate_enable] for the island gates' GATE"
        }
      }
      foreach inst $clock_gates {
        [$inst findITerm $kit(clock_gate_clock_pin)] connect $clock_net
        [$inst findITerm $kit(clock_gate_test_pin)] connect $enable_net
        if {$gate_enable_net ne ""} {
          [$inst findITerm $kit(clock_gate_enable_pin)] connect $gate_enable_net
        }
        foreach entry $gate_ties {
          lassign $entry role tie
          set net [odb::dbNet_create $block "[$tie getName]_net"]
          if {$role eq "gatelo"} {
            [$tie findITerm $tie_low_pin] connect $net
            if {$gate_enable_net eq ""} {
              [$inst findITerm $kit(clock_gate_enable_pin)] connect $net
            }
          } else {
            [$tie findITerm $tie_high_pin] connect $net
          }
          $tie setDoNotTouch 1
          $net setDoNotTouch 1
        }
        set flop_clock_net [odb::dbNet_create $block "spare_${island}_gclk"]
        $flop_clock_net setSigType CLOCK
        [$inst findITerm $kit(clock_gate_output_pin)] connect $flop_clock_net
      }

      # flops: clock from the clk net or the island's gate, scan enable from its port's
      # net; the stitch connects the scan input and the output
      foreach inst $flops {
        [$inst findITerm $kit(flop_clock_pin)] connect $flop_clock_net
        [$inst findITerm $kit(scan_enable_pin)] connect $enable_net
      }
      foreach inst [concat $gates $diodes] {
        $inst setDoNotTouch 1
      }

      # the plan's tie counts are those that the fanout bound gives
      foreach role {tie tiehi} {
        set planned 0
        foreach entry [dict get $plan cells] {
          if {[lindex $entry 0] eq $role} {
            incr planned [lindex $entry 2]
          }
        }
        set made 0
        foreach entry $cells {
          if {[lindex $entry 1] eq $role} {
            incr made
          }
        }
        if {$made != $planned} {
          error "spares: island $island needs $made cells of role $role, the plan lists $planned"
        }
      }

      # an island whose box would meet a fence moves out of it along its rows, away from
      # the fence's side of the core
      set width_limit [expr {int(ceil($dbu * [dict get $plan island_width]))}]
      set x_dbu [expr {int(round($x * $dbu))}]
      set y_dbu [expr {int(round($y * $dbu))}]
      set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
      set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
      foreach region [$block getRegions] {
        foreach fence [$region getBoundaries] {
          set wanted [list $x_dbu $y_dbu [expr {$x_dbu + $width_limit}] \
            [expr {$y_dbu + $island_rows * $row_height}]]
          if {[boxes_overlap $wanted [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]]} {
            if {[$fence xMax] < $core_middle} {
              set x_dbu [$fence xMax]
            } else {
              set x_dbu [expr {[$fence xMin] - $width_limit}]
            }
            puts "spares: island $island moved to x [microns $x_dbu] um, out of fence [$region getName]"
          }
        }
      }

      # the island's cells on legal sites: flops first, then the clock gate, the ties
      # (the gate's pair last, side by side), gates and diodes
      set gate_tie_cells {}
      foreach entry $gate_ties {
        lappend gate_tie_cells [lindex $entry 1]
      }
      set order [concat $flops $clock_gates $ties $gate_tie_cells $gates $diodes]
      lassign [pack_cells $order $x_dbu $y_dbu $island_rows $width_limit $obstacles] box obstacles
      lassign $box x0 y0 x1 y1
      puts $record [format "island %s %.3f %.3f %.3f %.3f" $island \
        [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
      foreach entry $cells {
        lassign $entry inst role
        puts $record "cell $island [$inst getName] [[$inst getMaster] getName] $role"
        incr total
      }
    }
  }
  close $record
  puts "spares: $total cells in [expr {$columns * $grid_rows}] islands of the grid"
  return $total
}

# the revision ties: u_cfg_core.u_rev_<bit>.u_tie_hi and u_tie_lo
proc revision_ties {} {
  set block [ord::get_db_block]
  set ties {}
  for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {hi lo} {
      set inst [$block findInst "u_cfg_core.u_rev_${bit}.u_tie_${side}"]
      if {$inst eq "NULL" || $inst eq ""} {
        error "spares: no revision tie u_cfg_core.u_rev_${bit}.u_tie_${side}"
      }
      lappend ties $inst
    }
  }
  return $ties
}

# the revision ties and the nets they drive are dont_touch, so that tie repair neither
# merges nor moves them, and no repair buffers them
proc hold_revision_ties {} {
  foreach inst [revision_ties] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
        $net setDoNotTouch 1
      }
    }
  }
}

# the 16 revision ties side by side, pairs in bit order, next to the read-data registers
# of REV (u_cfg_core.read_data[15:8]) where global placement has put them: from the
# registers' centre, packed in two rows
proc place_revision_ties {record_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set register [expr {[lsearch -exact $::kit(scan_masters) [[$inst getMaster] getName]] >= 0}]
    if {$register && [regexp {^u_cfg_core\.read_data\[(\d+)\]} $name -> bit] && $bit >= 8 && $bit <= 15} {
      set box [$inst getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count != 8} {
    error "spares: $count read-data registers of REV found, not 8"
  }
  set x [expr {int($x_sum / $count)}]
  set y [expr {int($y_sum / $count)}]
  # two rows of eight: each row as wide as half the ties
  set widths 0
  foreach inst [revision_ties] {
    incr widths [[$inst getMaster] getWidth]
  }
  lassign [pack_cells [revision_ties] $x $y 2 [expr {$widths / 2}] [spare_obstacles]] box
  lassign $box x0 y0 x1 y1
  set record [open $record_file w]
  puts $record [format "# revision ties beside the read-data registers of REV (centre %.3f %.3f um)" \
    [microns $x] [microns $y]]
  puts $record [format "box %.3f %.3f %.3f %.3f" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  foreach inst [revision_ties] {
    set location [$inst getLocation]
    puts $record [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [microns [lindex $location 0]] [microns [lindex $location 1]]]
  }
  close $record
}
