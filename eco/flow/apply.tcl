# release 1.1 ECO, step 2: the change made in the release 1.0 ECO-stage database. The
# plan of step 1 (eco/flow/cone.tcl) gives the registers that the release lacks (the
# held write word's bits 31:3) and their data pins; the counters' change is a hand edit
# on the release's own counter logic (eco/flow/hand.tcl). Every cell of the release
# stays where it is; the new cells are placed next to their loads, the cells that then
# drive nothing are taken out, new registers join the scan chain of their bus, and only
# the nets whose pins changed are routed again. Then the release's fill goes back where
# no new cell stands, and extraction as sign-off extracts, and the views.
#   PREVIOUS      the release 1.0 database (build/KIT/eco/dsp_core.odb)
#   SDC           the release's flow constraints
#   ECO_PLAN      the plan of step 1
#   CHAINS_IN     the release's scan chain report; CHAINS_OUT the chains after the ECO
#   REPORTS, RESULTS
source flow/lib/load.tcl
source $flow_root/lib/extraction.tcl
source eco/flow/targets.tcl
source eco/flow/edit.tcl
source eco/flow/chains.tcl
source eco/flow/settings.tcl
source eco/flow/hand.tcl

# the views, then the cut resistances of the technology LEF, then the release database
read_kit_views
set lef_cut_resistances [cut_resistances]
read_db [flow_setting PREVIOUS]
read_timing_setup [flow_setting SDC] 1
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)
restore_cut_resistances $lef_cut_resistances

# timing of the release layout, extracted as sign-off extracts
read_extracted_wires $results/before.spef [dict get $extraction_capacitance_scale $kit_name]
file mkdir $reports/before
report_stage_timing $reports/before $loops
set cells_before [count_cells]
puts "eco: $cells_before cells before the ECO"

# the plan's targets split: the counters' data pins and their clock gates' enables are
# made by the hand edit on the release's own logic (eco/flow/hand.tcl), the rest (the
# held write word's registers) take their new signal as the plan gives it
source [flow_setting ECO_PLAN]
set boundary [boundary_cells_by_base]
set copied_targets {}
set hand_targets 0
foreach target $plan_targets {
  set by_hand 0
  # the plan's base names keep the database's escapes (u_cfg_core.cycles\[0\])
  set plain [string map {\\ {}} [lindex $target 0]]
  foreach pattern $eco_hand_targets {
    if {[string match $pattern $plain]} {
      set by_hand 1
    }
  }
  if {$by_hand} {
    incr hand_targets
  } else {
    lappend copied_targets $target
  }
}
puts "eco: $hand_targets target pins made by the hand edit, [llength $copied_targets] as the plan gives them"

# what the edit foretells to be taken out: the release's cells that feed only pins that
# move to new nets (the copied targets that do not carry their signal yet, and the
# counters' scan enables where the hand edit goes through the scan inputs); the hand
# edit keeps the release's data, scan-input and enable nets as inputs of its cells
set moving_targets [hand_moved_pins]
foreach target $copied_targets {
  lassign $target base pin reference
  if {[dict exists $boundary $base] && [pin_carries [[dict get $boundary $base] findITerm $pin] $reference]} {
    continue
  }
  lappend moving_targets $target
}
set foretold_removed [exclusive_cone_size $moving_targets]
puts "eco: the release's cones of the pins that move hold $foretold_removed cells that feed nothing else"

# cells of the release that already drive nothing, which the sweep below leaves
set dead_before [dead_cells]
puts "eco: [dict size $dead_before] cells of the release drive nothing before the ECO"

# fill comes out first, so that new cells have sites to take; it goes back afterwards
# where no new cell stands
set release_fill [fill_places]
remove_fillers
global_route -start_incremental
set pins_before [net_pins]
set places_before [cell_places]

# registers that the release lacks, each at the place of its clock gate
set new_registers [make_new_registers]

# each copied target pin moves to the net of its new signal
set kept_targets 0
foreach target $copied_targets {
  lassign $target base pin reference
  set inst [dict get $boundary $base]
  set iterm [$inst findITerm $pin]
  # a pin whose new driver is a register or port that it already reads stays
  if {[pin_carries $iterm $reference]} {
    incr kept_targets
    continue
  }
  move_pin $iterm [reference_net $reference [$inst getLocation]]
}
puts "eco: $kept_targets target pins already carry their new signal"

# the counters' change, by hand on the release's counter logic
hand_edit


# the new registers' other pins: clock, scan enable, reset tie
connect_new_registers $new_registers

# the cells that now drive nothing
sweep_dead_cells $dead_before

# new registers join the chain of their bus
stitch_new_registers $new_registers [flow_setting CHAINS_IN] [flow_setting CHAINS_OUT]

# a port that the ECO joins to logic gets its buffer, as the flow gives every port
buffer_bare_ports $kit(scan_out_buffer)

puts "eco: [llength $made_cells] cells made, [llength $removed_cells] taken out, [count_cells] cells now"

# legalise the new cells only: every cell of the release is locked
restore_release_places $places_before
set locked [lock_unchanged_cells $places_before]
detailed_placement
unlock_cells $locked
check_placement -verbose

# route again what changed
set touched [destroy_changed_wires $pins_before]
global_route -end_incremental
set unwired [count_unwired_nets]
puts "eco: $unwired nets without wires"
lassign [split $kit(signal_layers) -] bottom top
detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top \
  -output_drc $reports/route_drc.rpt \
  -verbose 0

# fill again
restore_fill $release_fill ECO1_FILL_
global_connect
check_placement -verbose

# the database and its DEF are written before extraction, which drops the router's patches
save_stage $results
report_port_buffers $reports/port_buffers.txt
write_eco_report $reports/eco_report.txt $foretold_removed $places_before

# timing of the changed layout on its extracted wires
read_extracted_wires $results/dsp_core.spef [dict get $extraction_capacitance_scale $kit_name]
report_stage_timing $reports $loops

# a repair round on the extracted wires, with release 1.0's cells held: the new cells are
# sized and buffered for setup and hold, and the new ends that are still short of hold
# get pads; then the new and resized cells are legalised with every other cell locked,
# and only changed nets are routed again. The new input-port ends always need it
set setup_now [worst_setup_slack slow]
set hold_now [expr {min([worst_hold_slack fast], [worst_hold_slack slow])}]
puts "eco: after the first round setup $setup_now, hold $hold_now"
remove_fillers
global_route -start_incremental
set pins_round [net_pins]
set places_round [cell_places]
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $places_before [$inst getName]]} {
    lappend held $inst
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
# so are the release's nets that the ECO left as they were: the repair may then buffer
# only new nets and those whose pins the ECO changed, and never mends an endpoint of
# the release that reads under the margin (on IHP the repair had put 300 buffers on
# such nets, the pass-through's among them: run eco1-i3)
set held_nets {}
dict for {name pins} $pins_round {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    set net [[ord::get_db_block] findNet $name]
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $held] cells and [llength $held_nets] nets of the release held for the repair"
# the new cells are few: area is worth little against slack here (the setting was set
# for the copied cones of the first ECO, run release-1.1, whose carry chains the repair
# rebuilt; the hand edit leaves the release's data paths as they were)
set_opt_config -area_per_period $eco_area_per_period($kit_name)
# the hand edit's writes, their complements and the new scan enables each drive 32 or
# more pins (the first round reads -9.8 ps | -1.47 ns on them unbuffered, working
# build): the new nets are buffered to the Liberty's fanout, capacitance and slew
# limits first
repair_design
repair_timing -setup -setup_margin $eco_setup_margin($kit_name)
repair_timing -hold -hold_margin $eco_hold_margin($kit_name)
pad_new_hold_ends $places_before $eco_hold_margin($kit_name) $eco_port_hold_margin($kit_name) \
  $eco_hold_pad_cell($kit_name) 8
# the new cells sized down where their slack allows, so that the ECO adds as little
# power, and so static drop, as it can: the first ASAP7 layout drew 5.848 mW against
# release 1.0's 5.837 and read VSS drop 1.1866% against 1.1864% (run eco1-so-asap7-1)
repair_timing -recover_power $eco_recover_power -setup_margin $eco_setup_margin($kit_name)
# the release's nets of the register port's cfg_clk side are freed for the repair below:
# the nets that meet a u_cfg register or a cfg_* port buffer. All other nets of the
# release stay held: freed too, the repair put 151 hold buffers on IHP, on the
# pass-through's and the memory ports' nets among others, and the buffers on those
# busy nets raised the block's power by 60 uW (run eco1-so-ihp-1)
set port_side_nets {}
foreach net $held_nets {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match "u_cfg.*" $name] || [string match "port_buffer_cfg_*" $name]} {
      lappend port_side_nets $net
      break
    }
  }
}

# ends of the release that the ECO itself took under the hold margin: the port budgets of
# cfg_clk count from the register nearest the mean clock arrival, which the 29 new
# registers move (on IHP to a register 0.13 ns later at the fast corner, which took the
# hold of the cfg_rdata outputs to +0.025 ns: run eco1-make2). Those ends are mended with
# the release's nets free but its cells still held (freed, the repair resized 41 of them
# and legalisation moved 10: run eco1-make3); the release's own worst hold lies above the
# margin, so no other end of the release is touched
set hold_free [expr {min([worst_hold_slack fast], [worst_hold_slack slow])}]
if {$hold_free < $eco_hold_margin($kit_name)} {
  puts "eco: hold $hold_free after the held repair, repaired again with [llength $port_side_nets] nets of the port side free"
  foreach net $port_side_nets {
    $net setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $eco_hold_margin($kit_name)
}
# the release's cells and nets stayed held throughout: none is resized or moved
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "eco: [count_cells] cells after the repair round"

restore_release_places $places_before
set locked [lock_unchanged_cells $places_before]
detailed_placement
unlock_cells $locked
check_placement -verbose

destroy_changed_wires $pins_round
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top \
  -output_drc $reports/route_drc.rpt \
  -verbose 0
restore_fill $release_fill ECO1_FILL_2_
global_connect
check_placement -verbose

save_stage $results
report_port_buffers $reports/port_buffers.txt
write_eco_report $reports/eco_report.txt $foretold_removed $places_before
read_extracted_wires $results/dsp_core.spef [dict get $extraction_capacitance_scale $kit_name]
report_stage_timing $reports $loops
puts "eco: after the repair round setup [worst_setup_slack slow], hold [expr {min([worst_hold_slack fast], [worst_hold_slack slow])}]"
