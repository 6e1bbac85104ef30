# new registers into the scan chains: each joins the chain of its bus (the registers
# whose names differ from its own only in the bit), right after that bus's last register
# in the chain, so that it shifts with its neighbours on the same clock; the chain report
# of the release is written again with the new lengths, places and inversions

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# a register's bus: its plain base name without the bit
proc bus_name {name} {
  set base [plain_name [eco_base_name $name]]
  regsub {\[[0-9]+\]$} $base {} bus
  return $bus
}

# the report: a dict of chain -> {header words} and chain -> list of {name pin}
proc read_chain_report {file} {
  set headers [dict create]
  set entries [dict create]
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    if {[lindex $words 0] eq "chain"} {
      dict set headers [lindex $words 1] $words
      dict set entries [lindex $words 1] {}
      continue
    }
    if {[llength $words] != 4} {
      error "chains: cannot read the line '$line' of $file"
    }
    lassign $words chain position name pin
    if {$position != [llength [dict get $entries $chain]]} {
      error "chains: chain $chain lists position $position out of order in $file"
    }
    dict lappend entries $chain [list $name $pin]
  }
  close $channel
  return [list $headers $entries]
}

proc stitch_new_registers {bases file_in file_out} {
  global boundary kit
  lassign [read_chain_report $file_in] headers entries
  set block [ord::get_db_block]
  # database registers by plain full name
  set by_plain [dict create]
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      dict set by_plain [plain_name [$inst getName]] $inst
    }
  }
  # new registers by bus, in order of bit
  set by_bus [dict create]
  foreach base [lsort -dictionary $bases] {
    dict lappend by_bus [bus_name $base] [dict get $boundary $base]
  }
  dict for {bus insts} $by_bus {
    # the bus's last register in any chain
    set found_chain ""
    set found_position -1
    dict for {chain list} $entries {
      set position 0
      foreach entry $list {
        if {[bus_name [lindex $entry 0]] eq $bus && $position > $found_position} {
          set found_chain $chain
          set found_position $position
        }
        incr position
      }
    }
    if {$found_chain eq ""} {
      error "chains: no register of bus $bus is in a chain"
    }
    set chain_list [dict get $entries $found_chain]
    set previous [dict get $by_plain [lindex $chain_list $found_position 0]]
    set net [[flop_output_iterm $previous] getNet]
    # the pin that the chain reaches next: the next register's scan input, or the
    # chain's scan-out buffer
    if {$found_position + 1 < [llength $chain_list]} {
      set next_inst [dict get $by_plain [lindex $chain_list [expr {$found_position + 1}] 0]]
      set next_iterm [$next_inst findITerm $kit(scan_input_pin)]
    } else {
      set next_iterm ""
      foreach iterm [$net getITerms] {
        if {[string match "scan_out_buffer_*" [[$iterm getInst] getName]]} {
          set next_iterm $iterm
        }
      }
      if {$next_iterm eq ""} {
        error "chains: chain $found_chain has no scan-out buffer on [$net getName]"
      }
    }
    if {[$next_iterm getNet] ne $net} {
      error "chains: the report and the database differ after [$previous getName]"
    }
    # the new registers in a row between the two
    set added {}
    foreach inst $insts {
      move_pin [$inst findITerm $kit(scan_input_pin)] $net
      set output [flop_output_iterm $inst]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_scan_[incr ::cell_number]"]
        $output connect $net
      }
      lappend added [list [plain_name [$inst getName]] [[$output getMTerm] getName]]
    }
    move_pin $next_iterm $net
    set insert_at [expr {$found_position + 1}]
    dict set entries $found_chain [linsert $chain_list $insert_at {*}$added]
    puts "chains: [llength $added] registers of $bus into chain $found_chain after place $found_position"
  }

  # the report again
  set channel [open $file_out w]
  puts $channel "# chain length scan_in scan_out inversions, then each flop from scan_in to scan_out"
  puts $channel "# the value at a flop is inverted on the way to the next when its chained output is an inverting pin"
  puts $channel "# written by eco/flow/chains.tcl from $file_in and the ECO's new registers"
  foreach chain [lsort -integer [dict keys $headers]] {
    set list [dict get $entries $chain]
    set inversions 0
    foreach entry $list {
      if {[lsearch -exact $kit(inverting_outputs) [lindex $entry 1]] >= 0} {
        incr inversions
      }
    }
    lassign [dict get $headers $chain] word number length scan_in scan_out
    puts $channel "chain $chain [llength $list] $scan_in $scan_out $inversions"
    set position 0
    foreach entry $list {
      puts $channel "$chain $position [lindex $entry 0] [lindex $entry 1]"
      incr position
    }
  }
  close $channel
}
