proc flow_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow setting $name is not given"
  }
  return $default
}

proc read_kit_views {} {
  global kit
  read_lef $kit(tech_lef)
  foreach lef $kit(cell_lefs) {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib $kit(slow_libs) {
    read_liberty -corner slow $lib
  }
  foreach lib $kit(fast_libs) {
    read_liberty -corner fast $lib
  }
}

# constraints, wire values and derates for timing at any stage; behind the clock tree
# the constraints are read with the tree marked as built, so that port delays count
# from the clocks' mean arrival at the registers and the clocks propagate
proc read_timing_setup {sdc {tree_built 0}} {
  global kit
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $kit(rc_script)
  set_dont_use $kit(dont_use)
  set_timing_derate -early [expr {1.0 - $kit(derate)}]
  set_timing_derate -late [expr {1.0 + $kit(derate)}]
}

proc load_stage {db sdc {tree_built 0}} {
  read_kit_views
  read_db $db
  read_timing_setup $sdc $tree_built
}

proc save_stage {folder} {
  file mkdir $folder
  write_db $folder/dsp_core.odb
  write_def $folder/dsp_core.def
  write_verilog $folder/dsp_core.v
}

# cell area of the design, without taps, fill and other physical cells
proc logic_cell_area {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / double($dbu * $dbu)}]
}

proc microns {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$value / double($dbu)}]
}

proc dbu {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round($value * $dbu)}]
}
