# Release 1.3, metal-only change: routes the nets that the change touched, and only
# those, in a scratch session read from DEF (Architecture plan, section 9; design
# review DR-13 and DR-15). Every other net, clock and supply nets included, becomes
# special wiring with its exact shapes, so that the router cannot move it. The touched
# nets keep their old wiring as ordinary wires: the router loads wires that still join
# pins, takes out the branches that led to pins the change moved, and adds the branches
# to the new pins. New wires are held to the layers below the held masks: global routes
# and each touched net's layer range end at M4 | Metal4, and the cut layer above it is
# barred but at the touched nets' own old vias. Found on the routing trial (route_trial,
# release 1.0's DEFs): the detailed router does not join a new pin to a net's wiring kept
# as that net's fixed special wiring (it routed the whole net anew beside it); with its
# top layer at M4 | Metal4 it routes anew every net with wire above, held shapes and all
# (DRT-9675); its own antenna cure adds diode cells and jumpers on the held layers.
#
# Run through LAYOUT_RUN (laypnr -threads N -no_splash -exit) with:
#   KIT        asap7 or ihp
#   DEF        the base's routed DEF with the change's edits made (connections only)
#   TOUCHED    file of the touched nets, one name a line ('#' starts a comment);
#              splice_def.py plan writes it after checking it against the edits
#   RESULTS    folder for routed.def (the scratch design after routing) and
#              routed_nets.txt (the nets whose wiring the splice takes, "net NAME"
#              lines, and the spare diodes joined, "diode INSTANCE PIN NET")
#   REPORTS    folder for route_report.txt, route_drc.rpt, antenna.rpt
# and, optional:
#   ROUTE_TOP_LAYER   highest layer for new wires (default M4 | Metal4); any shape on a
#                     held layer that a touched net gains or loses fails the step
#   DIODE_NETS        nets that get a spare diode whatever the antenna check says
#                     (space-separated), for a net known to need one
#   SPARE_DIODES      pattern of the spare diodes' instance names (default spare_*_diode*)
#   ANTENNA_ROUNDS    rounds of diode connection on failing nets (default 3 on IHP, 0 on
#                     ASAP7, whose islands hold no diodes)
#   TECH_LEF          a technology LEF in place of the kit's, such as a copy with stricter
#                     antenna rules (the trial uses one to see the diode rounds act)
#
# The step exits 1 when a touched net is left without wire, when the router leaves a
# violation on a routed net or the rule check over their area finds one, when a shape
# of a touched net on a held layer is lost or gained, when a cell changed, or on IHP when
# an antenna violation is left on a touched net; and on an input it cannot use.
source flow/lib/load.tcl

set started [clock milliseconds]
proc elapsed {since} {
  return [format %.1f [expr {([clock milliseconds] - $since) / 1000.0}]]
}

# layers: the held masks, the top layer for new wires, and the kit's signal range,
# whose top the router is given so that the old wires above the new-wire top are
# loaded and kept (at a top of M4 | Metal4 the router routes a net with any wire above
# it anew, DRT-9675, which takes its held shapes away: route_trial)
set held_layers_of(asap7) {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 V9}
set held_layers_of(ihp) {Metal5 TopMetal1 TopMetal2 Via4 TopVia1 TopVia2}
set new_top_of(asap7) M4
set new_top_of(ihp) Metal4
set held_layers $held_layers_of($kit_name)
set new_top [flow_setting ROUTE_TOP_LAYER $new_top_of($kit_name)]
lassign [split $kit(signal_layers) -] bottom_layer signal_top

# margin in um round each old via's cut in the bar on the held cut layer: over the cut
# layer's spacing (V4 0.034 um, Via4 0.22 um)
set kit(hole_margin) [dict get {asap7 0.1 ihp 0.5} $kit_name]

# the spare diodes of IHP's islands (Architecture plan, section 9)
set diode_pattern [flow_setting SPARE_DIODES {spare_*_diode*}]
set antenna_rounds_default(asap7) 0
set antenna_rounds_default(ihp) 3
set antenna_rounds [flow_setting ANTENNA_ROUNDS $antenna_rounds_default($kit_name)]

read_lef [flow_setting TECH_LEF $kit(tech_lef)]
foreach lef $kit(cell_lefs) {
  read_lef $lef
}
read_def [flow_setting DEF]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------------
# shapes of a net's ordinary wire, one item a shape: {rect LAYER x1 y1 x2 y2 patch} or
# {via NAME x y LAYERS VIA}; a via's layers are those of its boxes
proc via_layers {via} {
  set layers {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && $layer ne ""} {
      lappend layers [$layer getName]
    }
  }
  return [lsort -unique $layers]
}

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend shapes [list via [$via getName] $x $y [via_layers $via] $via]
    } else {
      set box [$shape getBox]
      lappend shapes [list rect [[$shape getTechLayer] getName] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$iterator isPatch]]
    }
  }
  return $shapes
}

# layers that a shape item lies on
proc shape_layers {item} {
  if {[lindex $item 0] eq "via"} {
    return [lindex $item 4]
  }
  return [list [lindex $item 1]]
}

# the shapes of a net that lie on a held layer, as sorted text for comparison
proc held_shapes {net} {
  global held_layers
  set found {}
  foreach item [wire_shapes $net] {
    foreach layer [shape_layers $item] {
      if {$layer in $held_layers} {
        # a rectangle by its layer and corners, a via by its name, place and layers
        lappend found [lrange $item 0 [expr {[lindex $item 0] eq "via" ? 4 : 5}]]
        break
      }
    }
  }
  return [lsort $found]
}

# centre-line length of a net's wire by layer, in um: each segment's long side less its
# width; patches and vias are not counted
proc wire_length_by_layer {net} {
  global dbu
  set lengths [dict create]
  foreach item [wire_shapes $net] {
    if {[lindex $item 0] ne "rect" || [lindex $item 6]} {
      continue
    }
    lassign $item kind layer x1 y1 x2 y2
    set long [expr {max($x2 - $x1, $y2 - $y1)}]
    set short [expr {min($x2 - $x1, $y2 - $y1)}]
    dict incr lengths $layer [expr {$long - $short}]
  }
  set result [dict create]
  dict for {layer length} $lengths {
    dict set result $layer [expr {$length / double($dbu)}]
  }
  return $result
}

proc via_count {net} {
  set count 0
  foreach item [wire_shapes $net] {
    if {[lindex $item 0] eq "via"} {
      incr count
    }
  }
  return $count
}

# the net's wire becomes special wiring with the same shapes; patches and vias too
proc make_special {net} {
  set shapes [wire_shapes $net]
  if {[llength $shapes] > 0} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind name x y layers via
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $item kind layer_name x1 y1 x2 y2
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  return [llength $shapes]
}

# every shape of a special net's special wiring, as sorted text
proc special_shapes {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend found [list via [$via getName] $x $y]
      } else {
        lappend found [list rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $found]
}

# pins of a net as text, for the report
proc net_pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names "PIN/[$bterm getName]"
  }
  return [lsort $names]
}

proc signal_pin_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# cell, place and orientation of every instance, to show that routing changed none
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $places]
}

# markers of a router report, split: those whose sources name a routed net, and the rest,
# which lie between the bar on the held cut layer and other nets' fixed vias (the bar
# alone makes them: Cut Short and Cut Spacing on the special nets' vias in the bar,
# 38,518 on ASAP7's trial and 32,898 on IHP's, some naming only the fixed net). A marker
# of a routed net names it; the check over the area after the bar is gone sees the rest
# of the layout as it is. -1 -1 for a missing report
proc split_markers {file names} {
  if {![file exists $file]} {
    return {-1 -1}
  }
  set plain [lmap name $names {string map {\\ {}} $name}]
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel
  set own 0
  set other 0
  foreach line $lines {
    if {![string match "*srcs:*" $line]} {
      continue
    }
    set named 0
    foreach word [split [string trim $line]] {
      # names are compared without DEF's escapes, which reports may leave out
      if {[string range $word 0 3] eq "net:" && [string map {\\ {}} [string range $word 4 end]] in $plain} {
        set named 1
      }
    }
    if {$named} {
      incr own
    } else {
      incr other
    }
  }
  return [list $own $other]
}

# violations in a router or check report
proc report_violations {file} {
  if {![file exists $file]} {
    return -1
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return [regexp -all {violation type:} $text]
}

# ---------------------------------------------------------------------------------
# the touched nets
set touched_names {}
set channel [open [flow_setting TOUCHED] r]
foreach line [split [read $channel] "\n"] {
  # the first word, read as text: a list read would drop the escapes of DEF names (\[)
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line ne ""} {
    lappend touched_names [lindex [regexp -inline {\S+} $line] 0]
  }
}
close $channel
if {[llength $touched_names] == 0} {
  error "route_change: the list of touched nets is empty"
}
set touched {}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "route_change: touched net $name is not in the design"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "route_change: touched net $name is a supply or special net"
  }
  lappend touched $net
}
puts "route_change: [llength $touched] touched nets"

set places_before [cell_places]
set old_lengths [dict create]
set old_held [dict create]
set old_vias [dict create]
foreach net $touched {
  dict set old_lengths [$net getName] [wire_length_by_layer $net]
  dict set old_held [$net getName] [held_shapes $net]
  dict set old_vias [$net getName] [via_count $net]
}

# every other net becomes special wiring; a net without wire too, so that the router
# leaves it alone. Each net's shapes are read back and compared
set phase [clock milliseconds]
set made 0
set made_nets {}
set copied 0
set copy_faults 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[lsearch -exact $touched $net] >= 0} {
    continue
  }
  set before {}
  foreach item [wire_shapes $net] {
    lappend before [lrange $item 0 [expr {[lindex $item 0] eq "via" ? 3 : 5}]]
  }
  incr copied [make_special $net]
  lappend made_nets $net
  if {[lsort $before] ne [special_shapes $net]} {
    incr copy_faults
    puts "route_change: net [$net getName] lost shapes in the copy to special wiring"
  }
  incr made
}
puts "route_change: $made nets made special wiring ($copied shapes, $copy_faults copy faults) in [elapsed $phase] s"
if {$copy_faults > 0} {
  error "route_change: $copy_faults nets were not copied exactly to special wiring"
}

# a touched net left with fewer than two pins is not routed, and the router keeps its old
# wire whole, which then lies on the pins that left it (DRT-0073 on IHP's trial, where a
# reset pin left its tie's net): that wire is taken out, unless it reaches a held layer,
# which the step cannot take away
set cleared {}
foreach net $touched {
  if {[signal_pin_count $net] >= 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  if {[llength [dict get $old_held [$net getName]]] > 0} {
    error "route_change: net [$net getName] keeps fewer than two pins but has wire on held layers, which a metal-only change cannot take out"
  }
  odb::dbWire_destroy $wire
  lappend cleared [$net getName]
  puts "route_change: net [$net getName] keeps fewer than two pins: its wire is taken out"
}

# the cut layer above the new-wire top (V4 | Via4) is barred to the router but where a
# touched net has a via through it already: without that the router joined a new pin to
# a net's M5-M6 trunk by new V4 and V5 vias (a held-mask change), which the per-net
# layer range below does not forbid (tests/checks/test_r13_route_change.py). The holes
# are the old vias' cuts widened by a margin, so that the old vias keep their spacing to
# the bar; other nets are special wiring, which the bar does not touch
set tech [[ord::get_db] getTech]
set held_cut [[$tech findLayer $new_top] getUpperLayer]
set hole_margin [expr {round($kit(hole_margin) * $dbu)}]
proc cut_holes {nets cut margin} {
  set holes {}
  foreach net $nets {
    foreach item [wire_shapes $net] {
      if {[lindex $item 0] ne "via"} {
        continue
      }
      lassign $item kind name x y layers via
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $cut} {
          continue
        }
        lappend holes [list [expr {[$box xMin] + $x - $margin}] [expr {[$box yMin] + $y - $margin}] \
          [expr {[$box xMax] + $x + $margin}] [expr {[$box yMax] + $y + $margin}]]
      }
    }
  }
  return $holes
}

# the die less the holes, as rectangles: bands between the holes' y edges, each cut by
# the holes that cross it
proc die_less_holes {die holes} {
  lassign $die dx1 dy1 dx2 dy2
  set ys [list $dy1 $dy2]
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    lappend ys [expr {max($dy1, min($dy2, $y1))}] [expr {max($dy1, min($dy2, $y2))}]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  for {set index 0} {$index < [llength $ys] - 1} {incr index} {
    set low [lindex $ys $index]
    set high [lindex $ys [expr {$index + 1}]]
    set spans {}
    foreach hole $holes {
      lassign $hole x1 y1 x2 y2
      if {$y1 < $high && $y2 > $low} {
        lappend spans [list [expr {max($dx1, $x1)}] [expr {min($dx2, $x2)}]]
      }
    }
    set x $dx1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {$from > $x} {
        lappend rects [list $x $low $from $high]
      }
      set x [expr {max($x, $to)}]
    }
    if {$x < $dx2} {
      lappend rects [list $x $low $dx2 $high]
    }
  }
  return $rects
}

set holes [cut_holes $touched $held_cut $hole_margin]
set die_box [$block getDieArea]
set bars {}
foreach rect [die_less_holes [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]] $holes] {
  lappend bars [odb::dbObstruction_create $block $held_cut {*}$rect]
}
puts "route_change: [$held_cut getName] barred to the router but at [llength $holes] old vias of the touched nets ([llength $bars] rectangles)"

# new wires between the kit's bottom signal layer and the new-wire top: global routes
# there, and each touched net held there; the detailed router's top is the kit's signal
# top, so that old wires above the new-wire top are loaded, not routed anew
proc route_touched {nets round} {
  global bottom_layer new_top signal_top reports
  set_routing_layers -signal $bottom_layer-$new_top
  set_net_routing -layers $bottom_layer-$new_top [get_nets [lmap net $nets {$net getName}]]
  # a whole global route each round: only the touched nets are ordinary nets. An
  # incremental one (global_route -start_incremental ... -end_incremental) around the
  # diode's connection had the round route the diode's net anew without its Metal5 wire
  # (route_trial ihp run2)
  set phase [clock milliseconds]
  global_route -verbose
  set global_seconds [elapsed $phase]
  set phase [clock milliseconds]
  # the router's own antenna cure is left out: with a violation on a touched net it put
  # in diode cells and jumpers through Metal5 (route_trial ihp run4, stricter LEF); the
  # spare diodes below take its place
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $signal_top \
    -no_timing \
    -skip_antennas \
    -output_drc $reports/route_drc.rpt \
    -verbose 1
  puts "route_change: round $round global route $global_seconds s, detailed route [elapsed $phase] s"
}

route_touched $touched 0

# ---------------------------------------------------------------------------------
# antennas of the touched nets, and on IHP a spare diode for each net that fails: the
# free diode nearest to the net's sinks joins the net, and the round routes it
proc failing_antenna_nets {nets} {
  set failing {}
  foreach net $nets {
    if {[ant::check_net_violation [$net getName]]} {
      lappend failing $net
    }
  }
  return $failing
}

proc free_spare_diodes {} {
  global diode_pattern
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $diode_pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      # free: the pin is open (a diode whose pin sits on a net is taken, and its net
      # would change too)
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend free $iterm
      }
    }
  }
  return $free
}

proc sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

# connects the nearest free spare diode to the net; returns the diode's pin, or ""
proc connect_spare_diode {net} {
  set best ""
  set best_distance ""
  set sinks [sink_points $net]
  foreach iterm [free_spare_diodes] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach point $sinks {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  $best connect $net
  return [list $best $best_distance]
}

set diodes_used {}
# (flow_setting takes no empty default: a blank stands for none)
set forced [flow_setting DIODE_NETS " "]
set round 0
while {1} {
  set failing [failing_antenna_nets $touched]
  set wanted $failing
  if {$round == 0} {
    foreach name [regexp -all -inline {\S+} $forced] {
      set net [$block findNet $name]
      if {[lsearch -exact $touched $net] < 0} {
        error "route_change: DIODE_NETS names $name, which is not a touched net"
      }
      if {[lsearch -exact $wanted $net] < 0} {
        lappend wanted $net
      }
    }
  }
  puts "route_change: round $round: [llength $failing] touched nets fail the antenna check"
  if {[llength $wanted] == 0 || $round >= $antenna_rounds} {
    break
  }
  set joined_this_round 0
  foreach net $wanted {
    set joined [connect_spare_diode $net]
    if {$joined eq ""} {
      puts "route_change: no free spare diode for [$net getName]"
      continue
    }
    incr joined_this_round
    lassign $joined iterm distance
    set diode [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    puts "route_change: spare diode $diode/$pin joins [$net getName] ([format %.1f [expr {$distance / double($dbu)}]] um from its nearest sink)"
    lappend diodes_used [list $diode $pin [$net getName] [expr {$round + 1}]]
  }
  # no diode left to join: the nets that fail stay failing, and the step fails below
  if {$joined_this_round == 0} {
    break
  }
  incr round
  route_touched $touched $round
}

# ---------------------------------------------------------------------------------
# checks and report
set faults {}

# every touched net with two or more pins has wire
foreach net $touched {
  set wire [$net getWire]
  if {[signal_pin_count $net] >= 2 && ($wire eq "NULL" || $wire eq "")} {
    lappend faults "net [$net getName] has no wire"
  }
}

# violations left by the router, and the design rule check over the touched nets' area
lassign [split_markers $reports/route_drc.rpt [lmap net $touched {$net getName}]] router_violations bar_markers
if {$router_violations != 0} {
  lappend faults "the router left $router_violations violations on the routed nets ($reports/route_drc.rpt)"
}
puts "route_change: the router's report holds $router_violations violations on routed nets and $bar_markers between the bar and other nets' fixed vias"

# the bar comes out before the check over the area, which then sees the layout as it is
foreach bar $bars {
  odb::dbObstruction_destroy $bar
}
set box ""
foreach net $touched {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set net_box [$wire getBBox]
  if {$net_box eq "NULL" || $net_box eq ""} {
    continue
  }
  set corners [list [$net_box xMin] [$net_box yMin] [$net_box xMax] [$net_box yMax]]
  if {$box eq ""} {
    set box $corners
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
  }
}
set area_violations -1
if {$box ne ""} {
  set margin [expr {2 * $dbu}]
  set area [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
    [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
  drt::check_drc -box $area -output_file $reports/area_drc.rpt
  set area_violations [report_violations $reports/area_drc.rpt]
  if {$area_violations != 0} {
    lappend faults "the check over the touched nets' area finds $area_violations violations ($reports/area_drc.rpt)"
  }
}

# held-layer shapes of each touched net, before and after
set held_changes 0
foreach net $touched {
  set name [$net getName]
  set now [held_shapes $net]
  set was [dict get $old_held $name]
  if {$now ne $was} {
    incr held_changes
    set lost 0
    set gained 0
    foreach item $was {
      if {[lsearch -exact $now $item] < 0} {
        incr lost
        puts "route_change: $name lost held shape $item"
      }
    }
    foreach item $now {
      if {[lsearch -exact $was $item] < 0} {
        incr gained
        puts "route_change: $name gained held shape $item"
      }
    }
    lappend faults "net $name: $lost shapes on held layers lost, $gained gained"
  }
}

# no cell was added, removed, moved, turned or resized (a spare diode only gains a net)
if {[cell_places] ne $places_before} {
  lappend faults "cells changed during routing"
}

# antennas of the touched nets, after the last round
check_antennas -report_file $reports/antenna.rpt
set antenna_failing [failing_antenna_nets $touched]
if {$kit_name eq "ihp" && [llength $antenna_failing] > 0} {
  lappend faults "antenna violations left on [join [lmap net $antenna_failing {$net getName}] {, }]"
}

# the report
set report [open $reports/route_report.txt w]
puts $report "# route_change.tcl: nets routed in the scratch session, kit $kit_name"
puts $report "input [flow_setting DEF]"
puts $report "touched_nets [llength $touched]"
puts $report "new_wire_layers $bottom_layer-$new_top"
puts $report "router_top_layer $signal_top"
puts $report "barred_cut_layer [$held_cut getName] holes [llength $holes] rectangles [llength $bars]"
puts $report "held_layers $held_layers"
puts $report "special_nets_made $made"
puts $report "special_shapes $copied"
puts $report "wires_taken_out [llength $cleared] $cleared"
puts $report "router_violations $router_violations"
puts $report "bar_markers_on_fixed_vias $bar_markers"
puts $report "area_check_violations $area_violations"
puts $report "held_shape_changes $held_changes"
puts $report "antenna_failing_nets [llength $antenna_failing]"
puts $report "diodes_used [llength $diodes_used]"
foreach used $diodes_used {
  puts $report "diode [lindex $used 0]/[lindex $used 1] net [lindex $used 2] round [lindex $used 3]"
}
set total_before [dict create]
set total_after [dict create]
foreach net $touched {
  set name [$net getName]
  set before [dict get $old_lengths $name]
  set after [wire_length_by_layer $net]
  dict for {layer length} $before {
    set sum 0.0
    if {[dict exists $total_before $layer]} {
      set sum [dict get $total_before $layer]
    }
    dict set total_before $layer [expr {$sum + $length}]
  }
  dict for {layer length} $after {
    set sum 0.0
    if {[dict exists $total_after $layer]} {
      set sum [dict get $total_after $layer]
    }
    dict set total_after $layer [expr {$sum + $length}]
  }
  set text_before [join [lmap {layer length} $before {format "%s=%.2f" $layer $length}] " "]
  set text_after [join [lmap {layer length} $after {format "%s=%.2f" $layer $length}] " "]
  puts $report "net $name pins [signal_pin_count $net] vias [dict get $old_vias $name]->[via_count $net] before {$text_before} after {$text_after}"
  puts $report "  pins [net_pin_names $net]"
}
set layers [lsort -unique [concat [dict keys $total_before] [dict keys $total_after]]]
foreach layer $layers {
  set before 0.0
  set after 0.0
  if {[dict exists $total_before $layer]} {
    set before [dict get $total_before $layer]
  }
  if {[dict exists $total_after $layer]} {
    set after [dict get $total_after $layer]
  }
  puts $report [format "length %s before %.2f after %.2f um" $layer $before $after]
}
puts $report "seconds [elapsed $started]"
foreach fault $faults {
  puts $report "fault $fault"
}
puts $report "result [expr {[llength $faults] == 0 ? {pass} : {FAIL}}]"
close $report

# the scratch design and the nets whose wiring the splice takes. The special wiring made
# above is taken out first: the splice reads only the routed nets' entries, and DEF
# cannot write a router patch of odd width and length as a special wire (ODB-0465 on
# IHP's trial)
foreach net $made_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $results/routed.def
set channel [open $results/routed_nets.txt w]
puts $channel "# written by r13/flow/route_change.tcl: the nets routed in the scratch session"
foreach net $touched {
  puts $channel "net [$net getName]"
}
foreach used $diodes_used {
  puts $channel "diode [lindex $used 0] [lindex $used 1] [lindex $used 2]"
}
close $channel

foreach fault $faults {
  puts "route_change: FAIL: $fault"
}
puts "route_change: [llength $touched] nets routed, $router_violations router violations, $held_changes held changes, [llength $diodes_used] diodes, [elapsed $started] s"
if {[llength $faults] > 0} {
  exit 1
}
