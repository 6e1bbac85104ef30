# dsp_core_ihp_lp: margins of the tree and global-route stages and the clock tree. Each
# power knob is a variable with the release 1.3 base's value as its default
# (flow/ihp/clock.tcl), so that the level's first build runs the base's flow; a make
# variable of the same name (r14/layout.mk) gives another value for a trial, and is
# hashed with each stage's inputs. The spare flops are sinks of the clk tree like every
# other flop, each island's two behind the island's own clock gate (flow/ihp_lp/spares.plan).
source $flow_root/ihp/clock.tcl

# ---- repair margins of the tree stage (flow/stages/cts.tcl), in ns --------------------
# setup and hold margins of the repairs after the tree; the global-route stage
# (flow/stages/route_global.tcl) reads the same two. Base: 0.6 and 0.03
set setup_margin [lp_knob LP_SETUP_MARGIN 0.6]
set hold_margin [lp_knob LP_HOLD_MARGIN 0.03]

# ---- the clock tree -------------------------------------------------------------------
# the root buffer, the buffers of the tree, the sinks of a leaf cluster (at most 8: the
# Liberty fanout limit binds the tree too) and the bound on skew in ns.
# Base: root sg13g2_buf_16, list buf_4 buf_8 buf_16, clusters of 8, skew 0.150
set cts_root_buf [lp_knob LP_CTS_ROOT_BUF sg13g2_buf_16]
set cts_buf_list [lp_knob LP_CTS_BUF_LIST {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
set cts_cluster_size [lp_knob LP_CTS_CLUSTER_SIZE 8]
set cts_max_skew [lp_knob LP_CTS_MAX_SKEW 0.150]

# ---- clock gates placed by open share (design review, DR-22) --------------------------
# a file of lines "instance x y" (um, the cell's lower-left corner; '#' starts a comment):
# before the tree is built, each listed clock gate is moved to its point, on the nearest
# legal site, and fixed there, so that the tree takes it where it stands (near the trunk
# for a gate that is mostly closed). The default list is empty: no gate is moved
set clock_gate_places [lp_knob LP_CLOCK_GATE_PLACES $flow_root/ihp_lp/clock_gate_places.txt]

# the kit's tree with the knobs' values; the listed gates are placed first
proc build_clock_trees {} {
  global cts_root_buf cts_buf_list cts_cluster_size cts_max_skew clock_gate_places reports
  if {$cts_cluster_size > 8} {
    error "clock: leaf clusters of $cts_cluster_size sinks break the fanout limit of 8"
  }
  place_listed_clock_gates $clock_gate_places $reports/clock_gate_places.txt
  clock_tree_synthesis \
    -root_buf $cts_root_buf \
    -buf_list $cts_buf_list \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew
  unbuffer_spare_clocks $reports/spare_clock_buffers.txt
}

# the spare plan clocks each island's two flops straight from the island's gate
# (flow/ihp_lp/spares.plan; the spare check reads it so). The tree builder may still give
# a gated island net a root buffer of its own (release 1.6's first layout: a buf_16 on 53
# of the 56 islands' nets, none in release 1.4's): each such buffer is taken out, its
# loads joined to the gate's net, and the record lists them
proc unbuffer_spare_clocks {record_file} {
  set block [ord::get_db_block]
  set record [open $record_file w]
  puts $record "# buffers taken out of the spare islands' gated clock nets: buffer input_net output_net loads"
  set removed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_*_spare_*_gclk $name]} {
      continue
    }
    set in_net ""
    set out_net ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set in_net $net
      } elseif {[$iterm isOutputSignal]} {
        set out_net $net
      }
    }
    if {$in_net eq "" || $out_net eq "" || ![string match spare_*_gclk [$in_net getName]]} {
      error "clock: $name is not a buffer between a spare island's gate and its flops"
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    puts $record "$name [$in_net getName] [$out_net getName] [llength $loads]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  close $record
  puts "clock: $removed buffers taken out of the spare islands' gated clock nets"
  return $removed
}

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
