# procedures of the release 1.1 ECO's hand edit (eco/flow/apply.tcl). The change to the
# counters (dsp_core interface, section 12) is made on top of release 1.0's own counter
# logic, which stays as it is. Three signals are built for each counter:
#
#   wr  its write: rst low, the access active, a write, and its address (0x003, 0x004)
#   w   the held write word's bit (u_cfg.hold_wdata, 29 of its registers new)
#   fr  its stop: rst low and the count passing all ones (CYCLES: every bit 1; MACS:
#       the carry out of its low three bits plus mac_sum, with bits 31:3 all 1, since
#       MACS adds at most 6 and so passes all ones only through that carry)
#
# and each counter register takes them by one of two methods (eco_hand_method in
# eco/flow/settings.tcl):
#
#   scan  scan enable scan_en | wr | fr, scan input scan_en ? (its chain) : (wr ? w : 1).
#         With scan_en low (the functional mode) the register loads w on a write, all
#         ones at the stop, and the release's next value D (0 under rst, else the count)
#         otherwise; in shift mode the chain is as it was. No new cell stands on the
#         release's data paths.
#   data  D' = (D & ~wr) | (wr ? w : fr) by an AND-OR cell before the data pin: it cost
#         ASAP7's MACS path from mac_sum[0] to macs[31] 27 ps (sign-off +53.5 ps against
#         the goal of +59.5 ps, working build), so neither kit uses it.
#
# Under rst, wr and fr are 0. The counter's clock gate is also enabled by wr. wr and fr
# change only on writes and at the stop, so the new cells add little switching power:
# the cones copied from the resynthesised netlist before (run release-1.1) added 140 uW
# on IHP, most of it on the MACS carry's fanout and its repair buffers, and raised the
# static drop.

set hand_cells {}
set hand_number 0
set hand_true_nets [dict create]

# a new cell of the kit's table (eco_hand_cells in eco/flow/settings.tcl) for a logical
# function; inputs are nets in the table's order of logical inputs, a '-' pin leaves
# that input out. Returns the net of its output
proc hand_gate {function inputs location} {
  global kit_name eco_hand_cells hand_cells
  set table $eco_hand_cells($kit_name)
  if {![dict exists $table $function]} {
    error "eco: no cell for $function on $kit_name"
  }
  lassign [dict get $table $function] master in_pins out_pin
  if {[llength $in_pins] != [llength $inputs]} {
    error "eco: $function takes [llength $in_pins] inputs, given [llength $inputs]"
  }
  set number [incr ::hand_number]
  set name "eco1_hand_$number"
  set inst [new_instance $master $name $location]
  set net [odb::dbNet_create [ord::get_db_block] "eco1_hand_net_$number"]
  [$inst findITerm $out_pin] connect $net
  foreach pin $in_pins input $inputs {
    if {$pin eq "-"} {
      continue
    }
    if {$input eq "" || $input eq "NULL"} {
      error "eco: input $pin of $function at $name has no net"
    }
    [$inst findITerm $pin] connect $input
  }
  lappend hand_cells $name
  return $net
}

# a net and every net that carries its signal or its complement, through buffers and
# inverters, as pairs {net inverted}; nets that meet a port are left out
proc polarity_nets {net} {
  set found [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer_master $master]} {
        set next_inverted $inverted
      } elseif {[is_inverter_master $master]} {
        set next_inverted [expr {!$inverted}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} {
          continue
        }
        set next [$output getNet]
        if {$next eq "NULL" || [dict exists $seen [$next getName]] || [llength [$next getBTerms]] > 0} {
          continue
        }
        dict set seen [$next getName] 1
        lappend queue [list $next $next_inverted]
        lappend found [list $next $next_inverted]
      }
    }
  }
  return $found
}

# a literal of a register's value: the net nearest to location that carries the value
# (want_true 1) or its complement (want_true 0); returns {net positive}, positive 0
# where only the opposite polarity is found, so that the caller takes its complement
proc register_literal {base want_true location {prefer_copy 0}} {
  global boundary kit
  if {![dict exists $boundary $base]} {
    error "eco: no register $base in the database"
  }
  set inst [dict get $boundary $base]
  set root ""
  foreach pin $kit(flop_output_pins) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set root_inverted [expr {[lsearch -exact $kit(inverting_outputs) $pin] >= 0}]
    set root [$iterm getNet]
    if {$root eq "NULL"} {
      set root [odb::dbNet_create [ord::get_db_block] "eco1_hand_q_[incr ::hand_number]"]
      $iterm connect $root
    }
    break
  }
  if {$root eq ""} {
    error "eco: register $base has none of the output pins $kit(flop_output_pins)"
  }
  set same {}
  set opposite {}
  foreach entry [polarity_nets $root] {
    lassign $entry net inverted
    # the net carries the register's value where the inversions cancel
    set carries_value [expr {($inverted ^ $root_inverted) == 0}]
    if {$carries_value == $want_true} {
      lappend same $net
    } else {
      lappend opposite $net
    }
  }
  # with prefer_copy, a copy behind a buffer or inverter is taken before the register's
  # own net, which starts the release's paths: on ASAP7 one more pin on mac_sum[0]'s own
  # net slowed its path to macs[31] by 6 ps (working build). Otherwise the nearest net
  # of the wanted polarity, so that new wires stay short: a copy far from the counters
  # put 12 fF more on cycles[0], which toggles every cycle (working build)
  if {$prefer_copy} {
    foreach candidates [list $same $opposite] positive {1 0} {
      set copies [lsearch -all -inline -not -exact $candidates $root]
      if {[llength $copies] > 0} {
        return [list [nearest_net $copies $location] $positive]
      }
    }
  }
  if {[llength $same] > 0} {
    return [list [nearest_net $same $location] 1]
  }
  return [list [nearest_net $opposite $location] 0]
}

# a net carrying a register's value itself, with an inverter made (once) where the
# database has only the complement
proc register_true_net {base location {prefer_copy 0}} {
  global hand_true_nets
  lassign [register_literal $base 1 $location $prefer_copy] net positive
  if {$positive} {
    return $net
  }
  if {![dict exists $hand_true_nets $base]} {
    dict set hand_true_nets $base [hand_gate inv [list $net] $location]
  }
  return [dict get $hand_true_nets $base]
}

# AND of nets, four inputs a cell at most
proc hand_and_tree {nets location} {
  while {[llength $nets] > 1} {
    set next {}
    for {set first 0} {$first < [llength $nets]} {incr first 4} {
      set group [lrange $nets $first [expr {$first + 3}]]
      switch [llength $group] {
        1 { lappend next [lindex $group 0] }
        2 { lappend next [hand_gate and2 $group $location] }
        3 { lappend next [hand_gate and3 $group $location] }
        4 { lappend next [hand_gate and4 $group $location] }
      }
    }
    set nets $next
  }
  return [lindex $nets 0]
}

# NOR of nets: OR cells of up to four inputs down to three nets, then one NOR
proc hand_nor_tree {nets location} {
  while {[llength $nets] > 3} {
    set next {}
    for {set first 0} {$first < [llength $nets]} {incr first 4} {
      set group [lrange $nets $first [expr {$first + 3}]]
      switch [llength $group] {
        1 { lappend next [lindex $group 0] }
        2 { lappend next [hand_gate or2 $group $location] }
        3 { lappend next [hand_gate or3 $group $location] }
        4 { lappend next [hand_gate or4 $group $location] }
      }
    }
    set nets $next
  }
  switch [llength $nets] {
    1 { return [hand_gate inv $nets $location] }
    2 { return [hand_gate nor2 $nets $location] }
    3 { return [hand_gate nor3 $nets $location] }
  }
}

# AND of literals {net positive}: the positive ones by an AND tree, the complemented
# ones by a NOR tree (a AND of complements is the NOR of the nets), so that no
# inverter is needed
proc hand_and_literals {literals location} {
  set positive {}
  set negative {}
  foreach literal $literals {
    lassign $literal net is_positive
    if {$is_positive} {
      lappend positive $net
    } else {
      lappend negative $net
    }
  }
  set parts {}
  if {[llength $positive] > 0} {
    lappend parts [hand_and_tree $positive $location]
  }
  if {[llength $negative] > 0} {
    lappend parts [hand_nor_tree $negative $location]
  }
  return [hand_and_tree $parts $location]
}

# the base name of bit i of a register bus, as the database escapes it
proc hand_bit_base {bus bit} {
  return "$bus\\\[$bit\\\]"
}

# the mean place of a bus's registers
proc hand_bus_location {bus width} {
  global boundary
  set sum_x 0
  set sum_y 0
  for {set bit 0} {$bit < $width} {incr bit} {
    lassign [[dict get $boundary [hand_bit_base $bus $bit]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / $width}] [expr {$sum_y / $width}]]
}

# the writes of the two counters: rst low, the access active, a write, and the address.
# The decode is placed at the access registers and shares its upper bits, so that each
# address register gains a pin or two next to it: those registers also drive the
# register files' read address (port_r5_addr), and a first layout that decoded at the
# counters slowed those paths by 0.2 ns on IHP (working build)
proc hand_writes {} {
  global boundary
  set bases [list rst u_cfg_core.active u_cfg_core.access_we]
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend bases [hand_bit_base u_cfg_core.access_addr $bit]
  }
  set sum_x 0
  set sum_y 0
  foreach base [lrange $bases 1 end] {
    lassign [[dict get $boundary $base] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $bases] - 1}]
  set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  # rst low, active, a write, address bits 11:3 all 0
  set literals [list \
    [register_literal rst 0 $location] \
    [register_literal u_cfg_core.active 1 $location] \
    [register_literal u_cfg_core.access_we 1 $location]]
  for {set bit 3} {$bit < 12} {incr bit} {
    lappend literals [register_literal [hand_bit_base u_cfg_core.access_addr $bit] 0 $location]
  }
  set common [hand_and_literals $literals $location]
  # then the low three bits: 0x003 for CYCLES, 0x004 for MACS
  set writes {}
  foreach address {0x003 0x004} {
    set literals [list [list $common 1]]
    for {set bit 0} {$bit < 3} {incr bit} {
      set one [expr {($address >> $bit) & 1}]
      lappend literals [register_literal [hand_bit_base u_cfg_core.access_addr $bit] $one $location]
    }
    lappend writes [hand_and_literals $literals $location]
  }
  return $writes
}

# the carry out of MACS's low three bits plus the cycle's products (mac_sum), from
# generate and propagate terms, placed at those six registers: mac_sum starts the
# release's slowest MACS path (ASAP7: mac_sum[0] to macs[31]), and a first layout that
# built the carry at the middle of MACS's registers slowed that path by 28 ps with the
# wire it added to mac_sum's nets (working build)
proc hand_macs_low_carry {} {
  global boundary
  set sum_x 0
  set sum_y 0
  foreach bus {u_cfg_core.macs u_cfg_core.mac_sum} {
    for {set bit 0} {$bit < 3} {incr bit} {
      lassign [[dict get $boundary [hand_bit_base $bus $bit]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set location [list [expr {$sum_x / 6}] [expr {$sum_y / 6}]]
  set generate {}
  set propagate {}
  for {set bit 0} {$bit < 3} {incr bit} {
    set count [register_true_net [hand_bit_base u_cfg_core.macs $bit] $location 1]
    set sum [register_true_net [hand_bit_base u_cfg_core.mac_sum $bit] $location 1]
    lappend generate [hand_gate and2 [list $count $sum] $location]
    if {$bit > 0} {
      lappend propagate [hand_gate or2 [list $count $sum] $location]
    } else {
      lappend propagate ""
    }
  }
  # carry into bit 1 is generate 0; into bit 2: g1 | p1 & g0; out of bit 2: g2 | p2 & c2
  set carry [lindex $generate 0]
  for {set bit 1} {$bit < 3} {incr bit} {
    set carry [hand_gate ao21 [list [lindex $propagate $bit] $carry [lindex $generate $bit]] $location]
  }
  return $carry
}

# the edit of one counter: the stop, then a select and an AND-OR cell for each bit,
# then the clock gate's enable; returns the number of data pins moved
proc hand_counter {bus stop write gate enable_pin} {
  global boundary
  set moved 0
  set location [hand_bus_location $bus 32]
  set not_write [hand_gate inv [list $write] $location]
  for {set bit 0} {$bit < 32} {incr bit} {
    set base [hand_bit_base $bus $bit]
    set inst [dict get $boundary $base]
    set place [$inst getLocation]
    set data [$inst findITerm D]
    set count [$data getNet]
    if {$count eq "NULL"} {
      error "eco: the data pin of $base has no net"
    }
    set word [register_true_net [hand_bit_base u_cfg.hold_wdata $bit] $place]
    set select [hand_gate sel [list $write $word $not_write $stop] $place]
    set next [hand_gate ao21 [list $count $not_write $select] $place]
    move_pin $data $next
    incr moved
  }
  set gate_inst [dict get $boundary $gate]
  set enable [$gate_inst findITerm $enable_pin]
  set old_enable [$enable getNet]
  if {$old_enable eq "NULL"} {
    error "eco: the enable of $gate has no net"
  }
  move_pin $enable [hand_gate or2 [list $old_enable $write] [$gate_inst getLocation]]
  return $moved
}

# the edit of one counter through its registers' scan inputs, which leaves the release's
# data paths without a new cell: the scan enable becomes scan_en | wr | fr and the scan
# input scan_en ? (the chain) : (wr ? w : 1), so that a write loads w, the stop loads
# all ones, and otherwise (scan_en low in the functional mode) D is taken as before; in
# shift mode the chain is as it was. The clock gate's enable also takes wr. Returns the
# number of registers edited
proc hand_counter_scan {bus stop write gate enable_pin} {
  global boundary kit kit_name eco_hand_cells
  set location [hand_bus_location $bus 32]
  set not_write [hand_gate inv [list $write] $location]
  # the scan enable as the release brings it to the bus's first register
  set first [dict get $boundary [hand_bit_base $bus 0]]
  set scan_enable [[$first findITerm $kit(scan_enable_pin)] getNet]
  if {$scan_enable eq "NULL"} {
    error "eco: the scan enable of [hand_bit_base $bus 0] has no net"
  }
  set enable_net [hand_gate or3 [list $scan_enable $write $stop] $location]
  # the select's complement where the kit's select cell takes one
  set select_pins [lindex [dict get $eco_hand_cells($kit_name) sel] 1]
  if {[lindex $select_pins 2] ne "-"} {
    set not_scan [hand_gate inv [list $scan_enable] $location]
  } else {
    set not_scan ""
  }
  set edited 0
  for {set bit 0} {$bit < 32} {incr bit} {
    set base [hand_bit_base $bus $bit]
    set inst [dict get $boundary $base]
    set place [$inst getLocation]
    set scan_in [$inst findITerm $kit(scan_input_pin)]
    set chain [$scan_in getNet]
    if {$chain eq "NULL"} {
      error "eco: the scan input of $base has no net"
    }
    set word [register_true_net [hand_bit_base u_cfg.hold_wdata $bit] $place]
    # wr ? w : 1
    set load_value [hand_gate or2 [list $not_write $word] $place]
    move_pin $scan_in [hand_gate sel [list $scan_enable $chain $not_scan $load_value] $place]
    move_pin [$inst findITerm $kit(scan_enable_pin)] $enable_net
    incr edited
  }
  set gate_inst [dict get $boundary $gate]
  set enable [$gate_inst findITerm $enable_pin]
  set old_enable [$enable getNet]
  if {$old_enable eq "NULL"} {
    error "eco: the enable of $gate has no net"
  }
  move_pin $enable [hand_gate or2 [list $old_enable $write] [$gate_inst getLocation]]
  return $edited
}

# the pins of the release that the hand edit moves off their nets, leaving those nets
# without a load there, as targets {base pin reference}: the counters' scan enables
# with the scan method (the data, scan-input and enable nets stay as inputs of new cells)
proc hand_moved_pins {} {
  global kit kit_name
  set pins {}
  if {$::eco_hand_method($kit_name) ne "scan"} {
    return $pins
  }
  foreach bus {u_cfg_core.cycles u_cfg_core.macs} {
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend pins [list [hand_bit_base $bus $bit] $kit(scan_enable_pin) {port scan_en}]
    }
  }
  return $pins
}

# the whole hand edit; returns the number of cells it made
proc hand_edit {} {
  global eco_enable_pin kit_name hand_cells
  set cycles_place [hand_bus_location u_cfg_core.cycles 32]
  set macs_place [hand_bus_location u_cfg_core.macs 32]

  lassign [hand_writes] cycles_write macs_write

  # CYCLES: stop with every bit 1 and rst low
  set literals [list [register_literal rst 0 $cycles_place]]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend literals [register_literal [hand_bit_base u_cfg_core.cycles $bit] 1 $cycles_place]
  }
  set cycles_stop [hand_and_literals $literals $cycles_place]

  # MACS: stop with the low bits' carry, bits 31:3 all 1 and rst low
  set literals [list [register_literal rst 0 $macs_place]]
  for {set bit 3} {$bit < 32} {incr bit} {
    lappend literals [register_literal [hand_bit_base u_cfg_core.macs $bit] 1 $macs_place]
  }
  set high_ones [hand_and_literals $literals $macs_place]
  set macs_stop [hand_gate and2 [list [hand_macs_low_carry] $high_ones] $macs_place]

  # the counters' registers take the change at their data pins or at their scan inputs,
  # as the kit's setting says (eco/flow/settings.tcl)
  set edit hand_counter
  if {$::eco_hand_method($kit_name) eq "scan"} {
    set edit hand_counter_scan
  }
  set moved [$edit u_cfg_core.cycles $cycles_stop $cycles_write u_cfg_core.u_cycles_gate.u_cell $eco_enable_pin($kit_name)]
  incr moved [$edit u_cfg_core.macs $macs_stop $macs_write u_cfg_core.u_macs_gate.u_cell $eco_enable_pin($kit_name)]
  puts "eco: hand edit ($::eco_hand_method($kit_name)) made [llength $hand_cells] cells and edited $moved registers and 2 enables"
  return [llength $hand_cells]
}
