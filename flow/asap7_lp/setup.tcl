# dsp_core_asap7_lp: the release 1.5 low-power ASAP7 base (Architecture plan, section 11).
# The release's settings of the kit (flow/asap7/setup.tcl), as they are, as the release
# 1.3 base takes them (flow/asap7_r13/setup.tcl): low Vt cells alone; the level adds its
# spare plan (flow/asap7_lp/spares.plan), which the placement stage reads, and the power
# knobs of the flow: the clock tree's and the tree stage's in flow/asap7_lp/clock.tcl, the
# power recovery stage's below. Times are in ps, as the kit's views give them.
# The kit's file is found from this file's own place, so that a session that sources this
# file alone, such as the hand-off views' timing check, finds it too
source [file join [file dirname [file dirname [file normalize [info script]]]] asap7 setup.tcl]

# the library's extraction settings are keyed by the kit's folder name: the level's wires
# are the kit's, so its key takes the kit's scales as soon as the library sets them
proc add_lp_extraction_key {name1 name2 op} {
  upvar #0 extraction_capacitance_scale scales
  if {![dict exists $scales asap7_lp]} {
    dict set scales asap7_lp [dict get $scales asap7]
  }
}
trace add variable ::extraction_capacitance_scale write add_lp_extraction_key

# a knob of the flow: the value that the environment gives (the make variable of the
# same name, r15/layout.mk), else the default written here
proc lp_knob {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ---- power recovery (r15/flow/recover.tcl), a stage after the ECO stage ---------------
# Release 1.4's stage (r14/flow/recover.tcl) with the kit's cell names and times in ps.
# It runs after the ECO stage, on the layout whose timing the flow reads on wires
# extracted as sign-off extracts them (flow/asap7/eco.tcl: hold as sign-off reads it,
# setup 7 to 11 ps worse), so that the slack it gives away is slack that sign-off sees.
set recover_enabled [lp_knob LP_RECOVER 0]
# repair_timing -recover_power: the share of the paths with slack, in percent, whose
# cells may be downsized or unbuffered
set recover_percent [lp_knob LP_RECOVER_PERCENT 100]
# the slack that the recovery must leave, in ps: setup at the slow corner and hold at the
# fast corner in the flow's own timing (or the layout's own slack where that lies under
# it). The level's goals are +54.5 ps and +10 ps in sign-off; the floors keep 10 ps and
# 2 ps over them in the flow's timing, which reads setup a little worse than sign-off
set recover_setup_floor [lp_knob LP_RECOVER_SETUP_FLOOR 64.5]
set recover_hold_floor [lp_knob LP_RECOVER_HOLD_FLOOR 12]
# guards over the floors, in ps (release 1.4's were 0.5, 1.0 and 0.15 ns on a 5,086 ps
# clock; here about a tenth of the period for downsizing and buffers)
set recover_down_guard [lp_knob LP_RECOVER_DOWN_GUARD 100]
set recover_buffer_guard [lp_knob LP_RECOVER_BUFFER_GUARD 200]
set recover_hold_guard [lp_knob LP_RECOVER_HOLD_GUARD 20]
# repair buffers taken out where setup and hold keep the guards above the floors: 1 to
# try, 0 to leave them
set recover_remove_buffers [lp_knob LP_RECOVER_REMOVE_BUFFERS 1]
# the most repair buffers taken out in one stage
set recover_buffer_limit [lp_knob LP_RECOVER_BUFFER_LIMIT 2000]

# the kit's cell names as the recovery reads them: a master's name splits into its
# function, its drive and the rest ({prefix drive suffix}; BUFx4f_ASAP7_75t_L is BUF, 4,
# f_ASAP7_75t_L), and the repairs' buffers are the BUF masters
set kit(size_regexp) {^(.+)x([0-9]+)([a-z]*_ASAP7_75t_[A-Z]+)$}
set kit(buffer_master_pattern) {BUFx*_ASAP7_75t_*}
# the most loads that a removed buffer's driver may drive after the removal
set kit(recover_fanout_limit) 16

# ---- the spare islands' clock gate (r14/flow/spares.tcl), if the plan lists one --------
# pins of the kit's clock gate with a test enable, ICGx1_ASAP7_75t_L: clock in, its enable
# (ENA), its test enable (SE, on scan_en) and the gated clock out
set kit(clock_gate_clock_pin) CLK
set kit(clock_gate_enable_pin) ENA
set kit(clock_gate_test_pin) SE
set kit(clock_gate_output_pin) GCLK
