# replace each plain flop by its scan twin, keeping name and connections
# the layout tool's own scan replacement fails on ASAP7 cells, so the swap is made in the database
proc swap_scan_flops {} {
  global kit
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $kit(scan_enable_port)] getNet]
  set count 0

  foreach inst [instances_by_master [dict keys $kit(scan_map)]] {
    set name [$inst getName]
    set scan_name [dict get $kit(scan_map) [[$inst getMaster] getName]]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan cell $scan_name is not in the libraries"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm $kit(scan_enable_pin)] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped to scan flops"
  return $count
}

# order flops into a U: down the west half of their strip, back up the east half,
# so that both ends of a chain lie near the scan pins on the north edge
proc u_order {flops} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set order {}
  foreach entry [lsort -integer -decreasing -index 2 $west] {
    lappend order [lindex $entry 0]
  }
  foreach entry [lsort -integer -increasing -index 2 $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# a chain must not end on the first stage of a synchroniser,
# which would put a metastable value straight onto a scan output
proc move_synchroniser_from_end {order} {
  global kit
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $kit(synchroniser_first_stage) [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $order
  }
  set keep [lindex $order $index]
  set order [lreplace $order $index $index]
  return [linsert $order end $keep]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# free a scan output from its constant driver and drive it from the chain's last flop
proc connect_scan_output {port net_in} {
  global kit
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set still_used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set still_used 1
      }
    }
    if {!$still_used} {
      odb::dbInst_destroy $driver
    }
  }
  # brackets of the port's bit are left out of the name: extraction and power read them
  # as a bus index of the instance
  set plain_name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $kit(scan_out_buffer)] "scan_out_buffer_$plain_name"]
  [$buffer findITerm $kit(buffer_input_pin)] connect $net_in
  [$buffer findITerm $kit(buffer_output_pin)] connect $port_net
  return $buffer
}

# stitch the chains by location after a first placement
# chain 15 holds the flops of the register-port clock, the others the core clock's, balanced by length
proc stitch_scan_chains {chain_count report_file} {
  global kit
  set block [ord::get_db_block]
  set flops [instances_by_master $kit(scan_masters)]

  set core_flops {}
  set port_flops {}
  foreach inst $flops {
    set source [clock_source_port [$inst findITerm $kit(flop_clock_pin)]]
    if {$source eq $kit(port_clock)} {
      lappend port_flops $inst
    } elseif {$source eq $kit(core_clock)} {
      lappend core_flops $inst
    } else {
      error "scan: flop [$inst getName] has no clock from a clock port (found '$source')"
    }
  }

  # core flops into strips of equal count, west to east
  set core_chains [expr {$chain_count - 1}]
  set placed {}
  foreach inst $core_flops {
    lappend placed [list $inst [lindex [$inst getLocation] 0]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {($chain * $total) / $core_chains}]
    set last [expr {(($chain + 1) * $total) / $core_chains - 1}]
    set strip {}
    foreach entry [lrange $placed $first $last] {
      lappend strip [lindex $entry 0]
    }
    lappend chains [move_synchroniser_from_end [u_order $strip]]
  }
  lappend chains [move_synchroniser_from_end [u_order $port_flops]]

  # connect and report
  set report [open $report_file w]
  puts $report "# chain length scan_in scan_out inversions, then each flop from scan_in to scan_out"
  puts $report "# the value at a flop is inverted on the way to the next when its chained output is an inverting pin"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set in_port "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set previous_net [[$block findBTerm $in_port] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in_$chain"]
      [$block findBTerm $in_port] connect $previous_net
    }
    set inversions 0
    set lines {}
    set position 0
    foreach inst $order {
      set scan_input [$inst findITerm $kit(scan_input_pin)]
      $scan_input disconnect
      $scan_input connect $previous_net
      set output [flop_output_iterm $inst]
      set pin [[$output getMTerm] getName]
      set previous_net [output_net $output "scan_chain_${chain}_$position"]
      if {[lsearch -exact $kit(inverting_outputs) $pin] >= 0} {
        incr inversions
      }
      lappend lines "$chain $position [string map {\\ {}} [$inst getName]] $pin"
      incr position
    }
    connect_scan_output $out_port $previous_net
    puts $report "chain $chain [llength $order] $in_port $out_port $inversions"
    foreach line $lines {
      puts $report $line
    }
    puts "scan: chain $chain holds [llength $order] flops"
  }
  close $report
}
