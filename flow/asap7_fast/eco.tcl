# dsp_core_asap7_fast: the round on extracted wires of the ECO stage (flow/stages/eco.tcl).
# Margins in ps: the grade's own goals are +10 ps of setup and hold in sign-off. The flow
# reads setup 7 to 11 ps worse than sign-off and hold as sign-off does (run record
# "Correlation of the flow's timing with sign-off"); on the grade's first layout (run
# grade-1) sign-off read +43.4 ps of setup against the flow's +43.2 and +12.4 ps of hold
# against the flow's +12.4 with a margin of 12. The round aims 20 ps of setup and 15 ps
# of hold, so that the hold goal keeps 5 ps in hand
set eco_setup_margin 20
set eco_hold_margin 15

# the last Vt pass, on the routed layout's extracted wires, before the stage's repair
# (Floorplan and clocking, section 10): this file is read after the routed database and
# its constraints, so the wires are extracted here for the pass, and the stage extracts
# them again for its repair
restore_cut_resistances $lef_cut_resistances
read_extracted_wires $results/vt.spef [dict get $extraction_capacitance_scale $kit_name]
assign_threshold_voltages eco $vt_plan(eco_target) $vt_plan(eco_hold_guard) "" $reports/vt_swaps.txt
