proc instances_by_master {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc is_core_cell {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE"}]
}

proc instance_area {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / ($dbu * $dbu)}]
}

# the cell that drives a net, as an instance terminal, or "" for a port or no driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# port that a clock pin is fed from, through buffers, inverters and clock gates
proc clock_source_port {iterm} {
  global kit
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin $kit(clock_through_pins) {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && $input ne ""} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# flops that drive a port of the given pattern, directly or through buffers
proc flops_feeding_ports {flops pattern} {
  set found {}
  foreach inst $flops {
    set net [[flop_output_iterm $inst] getNet]
    if {[net_reaches_port $net $pattern]} {
      lappend found $inst
    }
  }
  return $found
}

proc net_reaches_port {net pattern} {
  global kit
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      return 1
    }
  }
  # one buffer or inverter at the port, in either direction
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[lsearch -exact $kit(repeater_masters) [$master getName]] < 0} {
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      if {$other eq $iterm || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      set other_net [$other getNet]
      if {$other_net eq "NULL"} {
        continue
      }
      foreach bterm [$other_net getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# the output that carries the stored value: Q where the cell has it, else QN
proc flop_output_iterm {inst} {
  global kit
  foreach pin $kit(flop_output_pins) {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne ""} {
        return $iterm
      }
    }
  }
  return [$inst findITerm [lindex $kit(flop_output_pins) 0]]
}

proc all_flops {} {
  global kit
  set masters [concat [dict keys $kit(scan_map)] [dict values $kit(scan_map)]]
  return [instances_by_master $masters]
}

proc is_flop {inst} {
  global kit
  set master [[$inst getMaster] getName]
  return [expr {[dict exists $kit(scan_map) $master] || [lsearch -exact [dict values $kit(scan_map)] $master] >= 0}]
}
