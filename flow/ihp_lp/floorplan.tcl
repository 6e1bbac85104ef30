# dsp_core_ihp_lp: release 1.0's floorplan of the kit, outline, pins and fences, as the
# release 1.3 base takes it (r14/flow/release_floorplan.tcl, a copy of
# r13/flow/release_floorplan.tcl); the spare islands are placed by the placement stage.
# The supply grid is the kit's, but that every rail in the pass-through columns joins
# every strap of its net there (r14/flow/pass_grid.tcl; design review, DR-21).

# every via stack kept in the pass-through columns: 1; 0 thins them as release 1.0 does
set pass_grid_stacks [lp_knob LP_GRID_PASS_STACKS 1]
# the columns' boxes are the fences widened by this much on each side, in um: one pair of
# rows (7.56 um), so that the rails at the fences' north and south edges count too
set pass_grid_halo [lp_knob LP_GRID_PASS_HALO 7.56]

set lp_flow_folder [file join [file dirname $flow_root] r14 flow]
source [file join $lp_flow_folder pass_grid.tcl]
source [file join $lp_flow_folder release_floorplan.tcl]
