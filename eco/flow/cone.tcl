# release 1.1 ECO, step 1: the fan-in cones of the changed registers and clock gates,
# read from the resynthesised patched RTL, written as a plan that step 2 applies to the
# release 1.0 database. A cone ends at flops, clock gates and ports; tie cells inside it
# are copied like any other cell.
#   ECO_NETLIST  the patched RTL's netlist with scan flops (synthesis, then scan swap)
#   ECO_PLAN     the plan written here
source flow/lib/load.tcl
source eco/flow/targets.tcl

read_kit_views
read_verilog [flow_setting ECO_NETLIST]
link_design dsp_core
set block [ord::get_db_block]

# what drives a net, as a reference of the plan: a cone cell's output, a boundary
# cell's output (register or clock gate, by base name) or an input port
proc driver_reference {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "cone: net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[eco_is_boundary $inst]} {
    return [list reg [eco_base_name [$inst getName]] $pin]
  }
  return [list cell [$inst getName] $pin]
}

# cone cells and, for each, the targets that it feeds
set cone_cells [dict create]

proc walk_cone {net target} {
  global cone_cells
  set reference [driver_reference $net]
  if {[lindex $reference 0] ne "cell"} {
    return
  }
  set name [lindex $reference 1]
  if {[dict exists $cone_cells $name] && [lsearch -exact [dict get $cone_cells $name] $target] >= 0} {
    return
  }
  dict lappend cone_cells $name $target
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
      continue
    }
    set input_net [$iterm getNet]
    if {$input_net eq "NULL"} {
      error "cone: input [[$iterm getMTerm] getName] of $name is not connected"
    }
    walk_cone $input_net $target
  }
}

# the connections of a cell, each pin with the reference of its net's driver; an output
# is named by the cell itself
proc cell_connections {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      lappend connections $pin [list output]
    } else {
      lappend connections $pin [driver_reference $net]
    }
  }
  return $connections
}

set plan [open [flow_setting ECO_PLAN] w]
puts $plan "# written by eco/flow/cone.tcl from [flow_setting ECO_NETLIST]"
set target_count 0
foreach {pattern kind} $eco_targets {
  set pin [eco_target_pin $kind]
  set matched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set base [eco_base_name $name]
    # names hold a backslash before each bracket, patterns match the plain name
    if {![string match $pattern [string map {\\ {}} $base]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "cone: $name has no connected pin $pin"
    }
    puts $plan [list eco_target $base $pin [driver_reference [$iterm getNet]]]
    # every input of a target is walked, so that a register that the release lacks can be
    # built whole (a tie cell on its reset pin, say); step 2 makes a cone cell only where
    # a pin that it connects needs it
    foreach input [$inst getITerms] {
      if {[$input getSigType] in {POWER GROUND} || [$input isOutputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      walk_cone [$input getNet] $base
    }
    puts $plan [list eco_register $base $name [[$inst getMaster] getName] [cell_connections $inst]]
    incr matched
    incr target_count
  }
  if {$matched == 0} {
    error "cone: no cell matches $pattern"
  }
}

dict for {name targets} $cone_cells {
  set inst [$block findInst $name]
  puts $plan [list eco_cell $name [[$inst getMaster] getName] $targets [cell_connections $inst]]
}
close $plan
puts "cone: $target_count target pins, [dict size $cone_cells] cone cells"
