# release 1.4: the supply grid of the low-power base dsp_core_ihp_lp at the pass-through
# columns (Architecture plan, section 10; design review, DR-21). Release 1.0's grid
# (Floorplan and clocking, 5.2.1) joins each rail to every second strap of its net, the
# rails of a net taking turns, so that a strap's column keeps more horizontal tracks; the
# price is in the rails (5.2.2). In the pass-through's edge columns the sample bus's flops
# switch random data in every cycle, and the columns lie at the die's edges, where a rail
# runs on past its last strap: on the release 1.3 base (run release-1.3) the worst VDD
# point, 8.62 mV (0.7185%, over the block's share of 0.667%, 5.4), is a stage 1 flop of
# the west column at y 238 um, on a rail whose nearest stack is at the second VDD strap
# (x 134.68 um), 127 um away; the rails of the column that keep their stack at the first
# VDD strap (x 59.08 um) read 3.7 to 5.9 mV, those without it 6.9 to 8.6 mV.
#
# Here every rail in a pass-through column joins every strap of its net that crosses the
# column: thin_via_stacks below is the library's procedure (flow/lib/grid.tcl) with
# one more rule, that a stack inside a kept box stays. The kept boxes are release 1.0's
# fences (from its floorplan DEF, RELEASE_FLOORPLAN_DEF), widened by a halo. Nothing is
# added above Metal1 but the stacks that the library's grid draws and release 1.0 took
# out again, so the straps, the supply pins and the layers stay as they are; the stacks'
# pads take the horizontal tracks at those rails' heights under the straps in the
# columns (5.2.1), which global routing's overflow measures.
#
# Settings (flow/ihp_lp/floorplan.tcl): pass_grid_stacks (1 keeps every stack in the
# columns, 0 thins them as release 1.0 does) and pass_grid_halo (um added to each fence
# on every side).

# the boxes in database units in which every stack stays: each fence of the DEF, widened
# by the halo and cut to the die
proc pass_grid_boxes {def_file halo_um} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set halo [dbu $halo_um]
  set boxes {}
  lassign [release_pins_and_fences $def_file] pins fences
  foreach fence $fences {
    lassign $fence name x0 y0 x1 y1
    lappend boxes [list \
      [expr {max([$die xMin], $x0 - $halo)}] [expr {max([$die yMin], $y0 - $halo)}] \
      [expr {min([$die xMax], $x1 + $halo)}] [expr {min([$die yMax], $y1 + $halo)}]]
  }
  if {[llength $boxes] == 0} {
    error "grid: release 1.0's floorplan $def_file has no fence"
  }
  return $boxes
}

proc point_in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# the library's thin_via_stacks (flow/lib/grid.tcl), with the pass-through columns kept:
# one stack in keep_every on each rail, the rails of a net taking turns, the strap of
# each net nearest the middle of the die keeping all its stacks, and, where
# pass_grid_stacks is 1, every stack whose place lies in a kept box staying too.
# Returns the number of stacks taken out
proc thin_via_stacks {rail_layers keep_every} {
  global pass_grid_stacks pass_grid_halo
  if {$keep_every <= 1} {
    return 0
  }
  set keep_boxes {}
  if {$pass_grid_stacks} {
    set keep_boxes [pass_grid_boxes [flow_setting RELEASE_FLOORPLAN_DEF] $pass_grid_halo]
  }
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set stacks [grid_via_stacks $rail_layers]

  # the straps of each net, west to east, by the x of their stacks
  set straps [dict create]
  dict for {key boxes} $stacks {
    lassign $key net x y
    dict set straps $net $x 1
  }
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set strap_index [dict create]
  set joining [dict create]
  dict for {net xs} $straps {
    set index 0
    set nearest ""
    foreach x [lsort -integer [dict keys $xs]] {
      dict set strap_index "$net $x" $index
      if {$nearest eq "" || abs($x - $middle) < abs($nearest - $middle)} {
        set nearest $x
      }
      incr index
    }
    dict set joining $net $nearest
  }

  # a rail of a net is every second row edge; its number counts those rails alone
  set removed 0
  set kept_in_columns 0
  dict for {key boxes} $stacks {
    lassign $key net x y
    set rail [expr {int(round(double($y) / $row_height)) / 2}]
    set strap [dict get $strap_index "$net $x"]
    if {($rail + $strap) % $keep_every == 0 || $x == [dict get $joining $net]} {
      continue
    }
    if {[point_in_boxes $x $y $keep_boxes]} {
      incr kept_in_columns
      continue
    }
    foreach box $boxes {
      odb::dbSBox_destroy $box
    }
    incr removed
  }
  puts "grid: [dict size $stacks] via stacks, $removed taken out, one in $keep_every kept on each rail;\
    $kept_in_columns more kept in the pass-through columns"
  return $removed
}
