# release 1.5: the net that the island gates' GATE takes (a spare plan's gate_enable line),
# found where synthesis left it without its RTL name. Read by r15/flow/place.tcl.
#
# On ASAP7 a register drives only QN, so a register named NAME ("NAME$_DFF_P_" after
# synthesis) gives !NAME on its QN net, and NAME itself is the output of an inverter that
# QN drives. name_gate_enable_net gives that output net the plan's name where no net has
# it; where QN drives several inverters (each output is NAME), the one whose net has the
# most loads is taken, ties broken by the inverter's name, so that the choice repeats; it
# stops the stage where the register or an inverter is not found. Nothing is
# renamed when the plan has no gate_enable line or a net of that name exists. The record
# names the register, the inverter and the net's old name.
proc name_gate_enable_net {plan record_file} {
  set handle [open $record_file w]
  if {![dict exists $plan gate_enable]} {
    puts $handle "no gate_enable in the plan: nothing named"
    close $handle
    return 0
  }
  set name [dict get $plan gate_enable]
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne ""} {
    puts $handle "net $name exists: nothing named"
    close $handle
    return 0
  }
  set register [$block findInst "${name}\$_DFF_P_"]
  if {$register eq "NULL" || $register eq ""} {
    close $handle
    error "reset net: no net $name and no register ${name}\$_DFF_P_"
  }
  set qn [$register findITerm QN]
  if {$qn eq "NULL" || $qn eq "" || [$qn getNet] eq "NULL"} {
    close $handle
    error "reset net: register [$register getName] has no connected QN"
  }
  set inverters {}
  foreach iterm [[$qn getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match {INVx*} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend inverters $inst
    }
  }
  if {[llength $inverters] == 0} {
    close $handle
    error "reset net: no inverter behind [$register getName]/QN"
  }
  set inverter ""
  set most -1
  foreach inst [lsort -command compare_inst_names $inverters] {
    set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
    if {$loads > $most} {
      set most $loads
      set inverter $inst
    }
  }
  set out [[$inverter findITerm Y] getNet]
  if {$out eq "NULL" || $out eq ""} {
    close $handle
    error "reset net: inverter [$inverter getName] drives no net"
  }
  set old [$out getName]
  $out rename $name
  puts $handle "[llength $inverters] inverters behind QN; the one with the most loads ($most pins on its net) taken"
  puts $handle "register [$register getName] QN [[$qn getNet] getName]; inverter [$inverter getName]\
    ([[$inverter getMaster] getName]) output net $old renamed $name"
  close $handle
  puts "reset net: $old renamed $name (inverter [$inverter getName] behind [$register getName]/QN)"
  return 1
}

# order of two instances by name, for a choice that repeats
proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
