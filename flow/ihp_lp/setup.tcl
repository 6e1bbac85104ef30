# dsp_core_ihp_lp: the release 1.4 low-power base (Architecture plan, section 10). The
# release's settings of the kit (flow/ihp/setup.tcl), as they are, as the release 1.3 base
# takes them (flow/ihp_r13/setup.tcl); the level adds its spare plan
# (flow/ihp_lp/spares.plan), which the placement stage reads, and the power knobs of the
# flow: the clock tree's and the tree stage's in flow/ihp_lp/clock.tcl, the power
# recovery stage's below.
# The kit's file is found from this file's own place, so that a session that sources this
# file alone, such as the hand-off views' timing check, finds it too
source [file join [file dirname [file dirname [file normalize [info script]]]] ihp setup.tcl]

# the library's extraction settings are keyed by the kit's folder name: the level's wires
# are the kit's, so its key takes the kit's scales as soon as the library sets them
proc add_lp_extraction_key {name1 name2 op} {
  upvar #0 extraction_capacitance_scale scales
  if {![dict exists $scales ihp_lp]} {
    dict set scales ihp_lp [dict get $scales ihp]
  }
}
trace add variable ::extraction_capacitance_scale write add_lp_extraction_key

# a knob of the flow: the value that the environment gives (the make variable of the
# same name, r14/layout.mk), else the default written here
proc lp_knob {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ---- power recovery (r14/flow/recover.tcl), a stage after the ECO stage ---------------
# The stage is off unless LP_RECOVER is 1 (make RECOVER=1): the base flow runs without it.
# It runs after the ECO stage, on the layout whose timing the flow reads on wires
# extracted as sign-off extracts them (within 2 ps of sign-off's setup on release 1.3's
# base, flow/ihp/eco.tcl), so that the slack that it gives away is the slack that
# sign-off will see; after route_detail the flow's slack is an estimate, and the ECO
# stage's repairs would take back part of what a recovery there gave.
set recover_enabled [lp_knob LP_RECOVER 0]
# repair_timing -recover_power: the share of the paths with slack, in percent, whose
# cells may be downsized or unbuffered
set recover_percent [lp_knob LP_RECOVER_PERCENT 100]
# the slack that the recovery must leave, in ns: setup at the slow corner and hold at the
# fast corner in the flow's own timing (or the layout's own slack where that lies under
# it). The level's sign-off goals are +0.2266 ns and +0.030 ns. At the ECO stage the
# flow read setup within 0.3 ps of sign-off on release 1.3's base (0.3165 against
# 0.3168 ns, run release-1.3) and on this level's first layout (0.1638 against
# 0.1640 ns, 'signoff run ... --only timing' into build/r14/probe_timing). The floor of
# 0.28 ns keeps 0.053 ns over the goal for what a later round or a metal-only change
# moves. Release 1.4 took 0.35 ns; release 1.6's layouts read 0.2508 and 0.2928 ns at
# the ECO stage, under it, so the floor became the layout's own slack, and the stage's
# rounds on the extracted wires ended 1.5 and 1.3 ps under that and refused the layout
set recover_setup_floor [lp_knob LP_RECOVER_SETUP_FLOOR 0.28]
set recover_hold_floor [lp_knob LP_RECOVER_HOLD_FLOOR 0.03]
# repair buffers (rebuffer*, named by the repairs) taken out where setup and hold keep
# the guards of r14/flow/recover.tcl above the floors: 1 to try, 0 to leave them
set recover_remove_buffers [lp_knob LP_RECOVER_REMOVE_BUFFERS 1]
# the most repair buffers taken out in one stage
set recover_buffer_limit [lp_knob LP_RECOVER_BUFFER_LIMIT 2000]

# ---- the spare islands' clock gate (r14/flow/spares.tcl) -------------------------------
# pins of the kit's clock gate with a test enable, sg13g2_slgcp_1: clock in, its enable
# (GATE), its test enable (SCE, on scan_en) and the gated clock out
set kit(clock_gate_clock_pin) CLK
set kit(clock_gate_enable_pin) GATE
set kit(clock_gate_test_pin) SCE
set kit(clock_gate_output_pin) GCLK
