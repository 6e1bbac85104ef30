# via stacks of the supply grid: each stack joins a rail to a strap of its net through
# every layer between them, and its pads take a track on every layer that it passes

# the stacks of the supply nets, as a dict from "net x y" to the via boxes at that
# place and the pads that the grid tool draws between them for the least metal area
# (wires of shape DRCFILL, centred on the stack); a via whose top layer is a rail
# layer joins rails to rails and is left out
proc grid_via_stacks {rail_layers} {
  set stacks [dict create]
  set pads {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[$box getWireShapeType] eq "DRCFILL"} {
            lappend pads [list [$net getName] $box]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] in $rail_layers} {
          continue
        }
        lassign [$box getViaXY] x y
        dict lappend stacks "[$net getName] $x $y" $box
      }
    }
  }
  # each pad joins the stack at its middle; a pad that lies at no stack is an error
  foreach pad $pads {
    lassign $pad net box
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key "$net $x $y"
    if {![dict exists $stacks $key]} {
      error "grid: a pad of $net at $x $y lies at no via stack"
    }
    dict lappend stacks $key $box
  }
  return $stacks
}

# keeps one stack in keep_every on each rail: a rail joins every keep_every-th strap
# of its net, and the rails of a net take turns, so that under each strap only one
# rail in keep_every has a stack and the strap's column keeps more signal tracks.
# Rails and straps would then fall into keep_every separate networks, one for each
# turn; the strap of each net nearest the middle of the die keeps all its stacks and
# joins them. Returns the number of stacks taken out
proc thin_via_stacks {rail_layers keep_every} {
  if {$keep_every <= 1} {
    return 0
  }
  set block [ord::get_db_block]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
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
  dict for {key boxes} $stacks {
    lassign $key net x y
    set rail [expr {int(round(double($y) / $row_height)) / 2}]
    set strap [dict get $strap_index "$net $x"]
    if {($rail + $strap) % $keep_every == 0 || $x == [dict get $joining $net]} {
      continue
    }
    foreach box $boxes {
      odb::dbSBox_destroy $box
    }
    incr removed
  }
  puts "grid: [dict size $stacks] via stacks, $removed taken out, one in $keep_every kept on each rail"
  return $removed
}
