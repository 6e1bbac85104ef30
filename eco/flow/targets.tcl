# the registers and clock gates whose next state or enable release 1.1 changes
# (dsp_core interface, section 12), as base names without synthesis's cell suffix,
# and the pin of each that carries the changed logic: the data pin of a register, the
# enable pin of a clock gate. The ECO copies the fan-in cone of these pins from the
# resynthesised patched RTL into the release 1.0 database
set eco_targets {
  {u_cfg_core.cycles\[*\]} data
  {u_cfg_core.macs\[*\]} data
  {u_cfg.hold_wdata\[*\]} data
  {u_cfg_core.u_cycles_gate.u_cell} enable
  {u_cfg_core.u_macs_gate.u_cell} enable
}

# the enable pin of each kit's clock gate
set eco_enable_pin(asap7) ENA
set eco_enable_pin(ihp) GATE

# a register's base name: synthesis appends its cell type to the register's name
# (for example "$_SDFF_PP0_"), which a change of the register's logic may change
proc eco_base_name {name} {
  regsub {\$_[A-Za-z0-9_]+$} $name {} base
  return $base
}

# flops, clock gates and ports end a cone; every other cell in it is copied
proc eco_is_boundary {inst} {
  global kit
  set master [[$inst getMaster] getName]
  if {[dict exists $kit(scan_map) $master]} {
    return 1
  }
  if {[lsearch -exact $kit(scan_masters) $master] >= 0} {
    return 1
  }
  # clock gates in every size that the tree builder may have chosen (ASAP7's ICGx4DC,
  # say, which the kit's list of the flow's own gates leaves out)
  return [string match $::eco_clock_gate_pattern($::kit_name) $master]
}

set eco_clock_gate_pattern(asap7) ICG*_ASAP7_*
set eco_clock_gate_pattern(ihp) sg13g2_*lgcp_*

proc eco_target_pin {kind} {
  global kit eco_enable_pin kit_name
  if {$kind eq "data"} {
    return $kit(flop_data_pin)
  }
  return $eco_enable_pin($kit_name)
}
